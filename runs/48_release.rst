Release 1.4: both revisions at 100 MHz from a clean checkout
=============================================================

Run 48 is ``SIGNOFF_GRADES=100 make signoff`` on a clean checkout of commit 49055df, with a build folder that
began empty and an empty HOME. It runs ``scripts/signoff_all.sh``: the layout to GDS beside revision B's synthesis,
then revision A's sign-off beside revision B's metal-only ECO, the project's checks of both revisions, the hand-off
views and the protocol models, then revision B's sign-off. The two 105 MHz levels are left out, since this release
asks nothing of them. The flow ran at 4 threads and each sign-off at 8. The SRAM views are typical only, so every
slack and power figure that involves the macros is an estimate.

The layout came out byte for byte as run 47's trial 35 (``final.def`` SHA-256 ``65465c7e...``), and
``runs/slc_routed.png`` was drawn from that trial's DEF by ``flow/picture_routed.tcl`` and shrunk by
``flow/shrink_png.py``.

First try
---------

A first try on commit 0e9ece6 ran to revision A's sign-off, which passed, and stopped in revision B's to make room
for a second. Two things came out of it:

* The route check, which times each layout at the flow's 9.5 ns, failed at the 105 MHz grade: -0.08 ns on the
  router's extraction of revision A and -0.01 ns on sign-off's extraction of revision B. Its setup item is now in
  ``signoff/pending``, as in release 1.2, since this release does not sign off that grade (``doc/closure.rst``).
* Sign-off's mutant check left mutant 97 alive. ``replay_bound`` got a bank-1 case for it (commit 12e9c11), which
  the second try carries, but 97 survived it too; a later testbench commit catches it (run 47).

Results
-------

::

    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 97 (control): rtl/slc_arbiter.sv:465: '!waiting_next[client]' stuck at 0 ...
    figures: ... synth_cells=60352 ... cell_area_um2=1.3915e+06 power_mw=301.27 period_ns=10
      setup_slack_ns=0.23109 hold_slack_ns=0.094896 timed_endpoints=1.5197e+05 exceptions=10
    SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       11 of 11 items passed
    figures: ... synth_cells=60720 ... power_mw=301.31 period_ns=10 setup_slack_ns=0.22899
      hold_slack_ns=0.094896 ... eco_cells_changed=0
    SIGNOFF PASS slc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff_all: 0 steps failed

=====================================  ==================================  ==================================
Check                                  Revision A                          Revision B
=====================================  ==================================  ==================================
sign-off                               SIGNOFF PASS, 29 groups             SIGNOFF PASS, 30 groups
setup / hold at 10 ns                  +0.231 / +0.095 ns (estimates)      +0.229 / +0.095 ns (estimates)
floorplan                              pass; ``utilization`` 52.9%,        (revision A's placement)
                                       ``utilization_logic`` 52.7% and
                                       ``channels`` 71% open
route                                  pass; setup at 9.5 ns -0.08 ns      pass; setup at 9.5 ns -0.01 ns
                                       open                                open
clock tree, ``clk`` at ss / ff         5.436 / 1.972 ns, skew 0.585 /      (revision A's tree)
                                       0.228 ns
four-state reset                       pass, 23 control outputs known      pass, 23 control outputs known
scan shift                             pass, 17 chains                     pass, 17 chains
idle power at tt (estimate)            6.4%, 11.783 of 183.361 mW          6.4%, 11.817 of 183.411 mW
equivalence                            final netlist equal to the RTL      ECO's netlist equal to the patched
                                                                           RTL
hand-off views                         40 of 40 items                      40 of 40 items
ECO on halved spares                   stops for want of spares, as it
                                       must
protocol models                        3,737,805 and 12,829,052 states,    (same protocol)
                                       no error
=====================================  ==================================  ==================================

Other figures of ``slc``: 94,359 placed cells, IR drop 0.104% of the worst rail (1.87 mV, estimate), coverage
99.6% of lines and 99.1% of branches, mutants 93.3% of all and 95.0% of control, clock power 41.1 mW of the 301.3
mW workload. Revision B's ECO used 101 spares for its change (the comparator's 67 gates in the comparator's pool,
32 input buffers, 2 output buffers) and 7 more 8x buffers in its repair round, 108 in all, and changed 164 nets and
then 21 more on met1 to met3. Its frozen check found no base cell added, removed, moved or resized
(``eco_cells_changed=0``).

``runs/signoff.csv`` holds the figures that the two sign-off runs recorded, and ``runs/48_release_excerpts.txt``
the verdict lines of every step.

Not run
-------

The 105 MHz levels (``slc_fast``, ``slc_fast_eco``). The testbench commits after the release, f730f97 (wider
``write_stream`` and ``replay_bound``) and 306d178 (a bank-0 case of ``budget_of_one``), were checked by sign-off's
bench, coverage and mutant checks alone, not by a whole sign-off: bench and coverage pass (99.6% of lines, 99.1% of
branches), and the mutant check leaves 7 and 28 (93.3% of all, 100% of control).
