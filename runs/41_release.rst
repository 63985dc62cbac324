Release 1.1: the whole sign-off of both revisions from a clean checkout
=======================================================================

Run 41 is ``make signoff`` on a clean checkout of commit 9d0e821, the release commit, with a build folder that
began empty and an empty HOME. It ran ``scripts/signoff_all.sh``: the layout to GDS beside revision B's synthesis,
then revision A's whole sign-off beside revision B's metal-only ECO, the project's checks, the protocol models and
the hand-off views of both revisions, then revision B's whole sign-off. The flow ran at 4 threads and both sign-off
runs at 8. The SRAM views are typical only, so every slack and power figure that involves the macros is an estimate.

Both layouts came out byte for byte as in runs 39 and 40 (``final.def`` SHA-256 ``a791a6cd...`` for revision A and
``38dd2563...`` for revision B), so ``runs/slc_routed.png`` shows this run's revision A, spare pools included.

Verdicts
--------

::

    SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS slc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ======  ===================================================================
Step                            Exit    Result
==============================  ======  ===================================================================
layout to GDS                   0       13 minutes, 440 spares and 62 ties in the base
revision B's ECO                0       97 spares, one repair round, no cell added, in 2.5 minutes
check_floorplan                 0       all pass, ``channels`` open (82% and 101%, listed in ``signoff/pending``);
                                        utilization 53.2% with the spares, 53.0% without
check_route                     0       no unrouted net, no router marker, setup and hold met
check_reset_x                   0       23 control outputs known in 1,213 samples after reset
check_scan_shift                0       17 chains, 23 spare flops in them, shift through the final netlist
check_idle_power                0       6.5% (12.489 of 193.062 mW at tt, an estimate)
check_clock_tree                0       all four targets met at ss and ff (``clk`` 5.209 ns at ss)
equivalence                     0       final netlist equal to the RTL, the spare flops in
make handoff, check_handoff     0       36 of 36 items for each revision
check_route, revision B         0       no unrouted net, no router marker, setup and hold met
check_scan_shift, revision B    0       17 chains
equivalence, revision B         0       ECO's netlist equal to the patched RTL
make model                      0       both models pass: 4,714,076 and 15,753,586 states, no error
==============================  ======  ===================================================================

Figures
-------

=================================  =================  =================
Figure                             release 1.0 (38)   this run
=================================  =================  =================
setup slack, ss, revision A        +0.276 ns          +0.172 ns
hold slack, ff, revision A         +0.104 ns          +0.065 ns
setup slack, ss, revision B        +0.271 ns          +0.171 ns
hold slack, ff, revision B         +0.105 ns          +0.063 ns
cell area, revision A              1.386 mm2          1.396 mm2
wire length, revision A            7.49 m             7.53 m
power, workload at tt (estimate)   299.4 mW           304.5 mW
IR drop, worst rail (estimate)     0.103%             0.103%
idle standard-cell power           5.5%               6.5%
revision B's cells added, moved    93, 0              0, 0
=================================  =================  =================

Revision B's frozen check passed all 11 items, among them ``base_layers`` and the layers via3, met4, via4 and
met5, with 0 cells added, removed, resized or moved and 159 nets rerouted. The run took 94 minutes (5,662 s): the
layout 13, revision A's sign-off 38 beside the ECO, the project's checks, the hand-off views and the models (14
minutes in all), and revision B's sign-off 47.

``runs/signoff.csv`` holds the figures that both runs recorded; it replaces release 1.0's, whose untimed endpoints
(7,360 against 7,408 with the spare flops) and ECO cell count (93 against 0) runs 39 and 40 had failed ``record`` on.

The protocol models ran at this release (finding R3-4): ``model/run.sh`` built both Murphi models with rumur and
explored them to the end without an error, the message model in 39 s and the pipeline model in 222 s.

CI
--

A clean-checkout run of ``.ci/run`` on commit 9d0e821 with an empty HOME passed in 1,276 seconds (21 minutes), every
step passed, revision B's metal-only ECO, its route check, its equivalence and its early sign-off among them.

Not checked here
----------------

The DRC deck does not check density. The two mutants that survive are those of release 1.0, with their reasons in
``runs/38_release.rst``; the testbench did not change.

The verdict lines of both sign-off runs, revision B's frozen items, the ECO's rounds, the project checks and the
script's summary are in ``runs/41_release_excerpts.txt``.
