Release 1.3: both revisions at 100 MHz from a clean checkout
=============================================================

Run 46 is ``SIGNOFF_GRADES=100 make signoff`` on a clean checkout of commit 45baa3e, with a build folder that
began empty and an empty HOME. It runs ``scripts/signoff_all.sh``: the layout to GDS beside revision B's synthesis,
then revision A's sign-off beside revision B's metal-only ECO, the project's checks of both revisions, the hand-off
views and the protocol models, then revision B's sign-off. The two 105 MHz levels are left out, since this release
asks nothing of them. The flow ran at 4 threads and each sign-off at 8. The SRAM views are typical only, so every
slack and power figure that involves the macros is an estimate.

The layout came out byte for byte as run 45's trial 33 (``final.def`` SHA-256 ``16667b01...``).

First try (stopped)
-------------------

A first try on commit 4397c14, with the layout of run 45's trial 32, found two faults before its sign-off ended:

* The four-state reset check could not read the RTL: its SystemVerilog front end refused ``holder_line_write``,
  used in the bank's compare logic ahead of its declaration. The declaration moved up (commit 2113c43), and the
  synthesized netlist came out byte for byte the same.
* Revision B's ECO stopped: ``no free spare sky130_fd_sc_hd__buf_4 or sky130_fd_sc_hd__buf_8 within 120 um of
  (2088, 515) for the input buffer of cycles_left[13]``. A fallback to 200 um then stopped on
  ``cycles_left[16]`` at (1869, 173), with no spare buffer within 200 um. On this placement the cycles-left registers
  spread over 400 um. The spare stage now puts an 8x buffer beside each of the 24 registers (commit 004b248), and
  that placement also brought the clock tree from 6.491 ns to 5.400 ns (run 45).

A second try on commit 45baa3e stopped when the disk filled with old build folders, whose removal let the third
run through. Only the third is the release run.

Results
-------

::

    PASS  slack        45 of 45 items passed, 503 s
    PASS  electrical   19 of 19 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 1622 s
    PASS  drc          3 of 3 items passed, 2500 s
    figures: ... synth_cells=60578 ... cell_area_um2=1.434e+06 wire_length_um=7.5514e+06 power_mw=304.99
      period_ns=10 setup_slack_ns=0.44055 hold_slack_ns=0.068739 timed_endpoints=1.5183e+05 exceptions=10
    SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       11 of 11 items passed, 597 s
    figures: ... synth_cells=60279 ... power_mw=305.01 period_ns=10 setup_slack_ns=0.43972
      hold_slack_ns=0.069056 ... eco_cells_changed=0
    SIGNOFF PASS slc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff_all: 0 steps failed

=====================================  ==================================  ==================================
Check                                  Revision A                          Revision B
=====================================  ==================================  ==================================
sign-off                               SIGNOFF PASS, 29 groups             SIGNOFF PASS, 30 groups
setup / hold at 10 ns                  +0.441 / +0.069 ns (estimates)      +0.440 / +0.069 ns (estimates)
floorplan                              pass; ``utilization_logic`` 52.8%   (revision A's placement)
                                       and ``channels`` 74% open
route                                  pass (setup at 9.5 ns 0.00 ns)      pass (setup at 9.5 ns +0.14 ns)
clock tree, ``clk`` at ss / ff         5.400 / 1.969 ns, skew 0.406 /      (revision A's tree)
                                       0.160 ns
four-state reset                       pass, 23 control outputs known      pass, 23 control outputs known
scan shift                             pass, 17 chains                     pass, 17 chains
idle power at tt (estimate)            6.8%, 12.842 of 187.942 mW          6.8%, 12.866 of 187.972 mW
equivalence                            final netlist equal to the RTL      ECO's netlist equal to the patched
                                                                           RTL
hand-off views                         40 of 40 items                      40 of 40 items
ECO on halved spares                   stops for want of spares, as it     
                                       must
protocol models                        3,737,805 and 12,829,052 states,    (same protocol)
                                       no error
=====================================  ==================================  ==================================

Other figures of ``slc``: 99,371 placed cells, IR drop 0.104% of the worst rail (1.87 mV, estimate), coverage
99.6% of lines and 99.1% of branches, mutants 90.0% of all and 100% of control, clock power 44.8 mW of the 305.0
mW workload. Revision B's ECO used 99 spares for its change (the comparator's 67 gates in the comparator's pool,
30 input buffers, 2 output buffers) and 4 more 8x buffers in its repair round, 103 in all, and changed 178 nets
and then 12 more on met1 to met3. It took its input buffers beside the registers and needed no fallback. Its
frozen check found no base cell added, removed, moved or resized (``eco_cells_changed=0``).

``runs/signoff.csv`` holds the figures that the two sign-off runs recorded. The picture ``runs/slc_routed.png`` is
this layout, drawn by ``flow/picture_routed.tcl`` and shrunk by ``flow/shrink_png.py``.

Not run
-------

``slc_fast`` and ``slc_fast_eco`` were not run. The flow's closing probe of this layout at 9.5 ns read +0.144 ns of
setup and +0.069 ns of hold with ``slack`` and ``electrical`` passing, which is not a sign-off of that grade.
