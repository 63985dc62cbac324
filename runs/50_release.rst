Release 1.5: both revisions at 100 MHz from a clean checkout
=============================================================

Run 50 is ``SIGNOFF_GRADES=100 make signoff`` on a clean checkout of commit ad86eaf, with a build folder that
began empty and an empty HOME. It runs ``scripts/signoff_all.sh``: the layout to GDS beside revision B's synthesis,
then revision A's sign-off beside revision B's metal-only ECO, the project's checks of both revisions, the hand-off
views and the protocol models, then revision B's sign-off. The two 105 MHz levels are left out, since this release
asks nothing of them. The flow ran at 4 threads and each sign-off at 8. The SRAM views are typical only, so every
slack and power figure that involves the macros is an estimate.

The layout came out as run 49's trial 49a: the same closing probes (-0.117 ns, then +0.082 ns at 9.5 ns), the same
route check figures and the same ECO. ``runs/slc_routed.png`` was drawn from this run's DEF by
``flow/picture_routed.tcl`` and shrunk by ``flow/shrink_png.py``.

Results
-------

::

    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 7 (all): rtl/slc_ecc.sv:50: ... syndrome[6] stuck at 0 ...
            note: survivor 28 (all): rtl/slc_port.sv:260: u_core3_fe.entry_valid[2] stuck at 1 ...
    figures: ... synth_cells=61071 ... cell_area_um2=1.4087e+06 ... power_mw=301.19 period_ns=10
      setup_slack_ns=0.32736 hold_slack_ns=0.087979 timed_endpoints=1.5215e+05 exceptions=10
    SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       11 of 11 items passed
    figures: ... synth_cells=60887 ... power_mw=301.22 period_ns=10 setup_slack_ns=0.32845
      hold_slack_ns=0.087979 ... eco_cells_changed=0
    SIGNOFF PASS slc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff_all: 1 steps failed

=====================================  ==================================  ==================================
Check                                  Revision A                          Revision B
=====================================  ==================================  ==================================
sign-off                               SIGNOFF PASS, 29 groups             SIGNOFF PASS, 30 groups
setup / hold at 10 ns                  +0.327 / +0.088 ns (estimates)      +0.328 / +0.088 ns (estimates)
floorplan                              pass; ``utilization`` 53.2%,        (revision A's placement)
                                       ``utilization_logic`` 53.0%,
                                       ``channels`` 88% and 96% open
route                                  pass; setup at 9.5 ns 0.00 ns       pass; setup at 9.5 ns +0.08 ns
clock tree at ss / ff                  ``clk`` 4.845 / 1.769 ns, skew      (revision A's tree)
                                       0.623 / 0.219 ns; ``ring_clk``
                                       3.013 ns open / 1.104 ns, skew
                                       0.062 / 0.032 ns
four-state reset                       pass, 23 control outputs known      pass, 23 control outputs known
scan shift                             pass, 17 chains                     pass, 17 chains
idle power at tt (estimate)            6.6%, 12.448 of 188.766 mW          6.6%, 12.470 of 188.796 mW
equivalence                            final netlist equal to the RTL      ECO's netlist equal to the patched
                                                                           RTL
hand-off views                         40 of 40 items                      40 of 40 items
ECO on halved spares                   stops for want of spares, as it
                                       must
protocol models                        see below                           (same protocol)
=====================================  ==================================  ==================================

Other figures of ``slc``: 96,138 placed cells, IR drop 0.103% of the worst rail (1.86 mV, estimate), coverage
99.8% of lines and 99.3% of branches, mutants 93.3% of all and 100% of control, clock power 42.9 mW of the 301.2
mW workload. Revision B's ECO used 96 spares for its change (the comparator's 67 gates in the comparator's pool,
27 input buffers, 2 output buffers) and 8 more 8x buffers in its repair round, 104 in all, and changed 160 nets and
then 24 more on met1 to met3. Its first try met route markers beside four spares of the comparator's pool, which
the second try passed over.

The protocol models' step ended at once with exit 2, because this machine did not have the Debian package rumur.
It was installed (``apt-get install rumur``, version 2025.02.02) and ``make model`` was run by hand in the release
checkout while revision B's sign-off ran: both models pass, 3,737,805 states in 32 s and 12,829,052 states in 163 s.
So the script's summary counts one failed step, and every other step passed.

``runs/signoff.csv`` holds the figures that the two sign-off runs recorded, and ``runs/50_release_excerpts.txt``
the verdict lines of every step.

Not run
-------

The 105 MHz levels (``slc_fast``, ``slc_fast_eco``). The ring clock's latency at ss stays open, as
``signoff/pending`` lists.
