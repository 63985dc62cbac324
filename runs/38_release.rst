Release 1.0: the whole sign-off of both revisions from a clean checkout
=======================================================================

Run 38 is ``make signoff`` on a clean checkout of commit 2a0523f, the release commit, with a build folder that
began empty and an empty HOME. It ran ``scripts/signoff_all.sh``: the layout to GDS beside revision B's synthesis,
then revision A's whole sign-off beside revision B's ECO, the project's checks and the hand-off views of both
revisions, then revision B's whole sign-off. The flow ran at 4 threads and both sign-off runs at 8. The SRAM views
are typical only, so every slack and power figure that involves the macros is an estimate.

The layout came out byte for byte as in run 36 (the same SHA-256 of ``final.def``, ``813fa266...``), so
``runs/slc_routed.png`` is this run's layout too. The figures that moved came from the testbench, whose workload
run now measures the queue depth on all five ports, and whose activity gives the power figures.

Verdicts
--------

::

    SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS slc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================  ======  ====================================================================
Step                           Exit    Result
=============================  ======  ====================================================================
layout to GDS                  0       13 minutes
revision B's ECO               0       93 cells added, none moved, in 2 minutes
check_floorplan                0       all pass, ``channels`` open (82% and 101%, listed in ``signoff/pending``)
check_route                    0       no unrouted net, no router marker, setup and hold met
check_reset_x                  0       23 control outputs known in 1,213 samples after reset
check_scan_shift               0       17 chains shift through the final netlist
check_idle_power               0       5.5% (10.305 of 187.275 mW at tt, an estimate)
check_clock_tree               0       all four targets met at ss and ff
equivalence                    0       final netlist equal to the RTL
make handoff, check_handoff    0       36 of 36 items for each revision
check_route, revision B        0       no unrouted net, no router marker, setup and hold met
check_scan_shift, revision B   0       17 chains
equivalence, revision B        0       ECO's netlist equal to the patched RTL
=============================  ======  ====================================================================

Figures
-------

=================================  ================  =================  =========================================
Figure                             run 36            run 38
=================================  ================  =================  =========================================
setup slack, ss                    +0.276 ns         +0.276 ns
hold slack, ff                     +0.104 ns         +0.104 ns
cell area                          1.386 mm2         1.386 mm2
wire length                        7.49 m            7.49 m
power, workload at tt (estimate)   302.1 mW          299.4 mW           the workload run changed
IR drop, worst rail (estimate)     0.103%            0.103%
idle standard-cell power           5.6%              5.5%               the workload run changed
mutants caught, all / control      90% / 90%         96.7% / 95%        new checks in the testbench
branch coverage                    98.8%             99.0%
=================================  ================  =================  =========================================

The run took 92 minutes (5,520 s): the layout 13, revision A's sign-off 40 beside the ECO and the
project's checks (9 minutes), and revision B's sign-off 39. The script's summary line for the layout step shows the
last verdict in its log, SIGNOFF PARTIAL, which is the closing stage's probe of slack and electrical checks.

Revision B, the ECO on this layout, passed sign-off with 30 groups: 93 cells added and none moved (frozen, at most
300), setup +0.271 ns and hold +0.105 ns, equivalence with the patched RTL, and the outline goal. Its figures equal
those of run 37, but the workload power (299.4 mW for 302.1), which follows the testbench.

``runs/signoff.csv`` holds the figures that both runs recorded.

Mutants
-------

The mutant check drew 30 mutants over all modules and 20 in control logic. Two survive, on both levels:

* 7, ``rtl/slc_ecc.sv:50``, ``syndrome[6]`` stuck at 0 in ``syndrome & (syndrome - 7'd1)`` of one check word's
  ``check_bit_error``. The mutant changes the result only for a syndrome of two set bits, one of them bit 6. No
  input at the ports makes one: every stored word has the check bits of its own data, and ECC_INJECT flips data bit
  0, or bits 0 and 1, so the only syndromes that can occur are 0, 0x13 and 0x30.
* 99, ``rtl/slc_arbiter.sv:102``, the value after ``if (drained)`` stuck at 0 in ``u_arb.change_pending``. It
  changes only a REGION_BASE write that lands in the drain's last cycle, which the design answers with a second
  sweep. The write crosses from ``ring_clk``, so the testbench cannot know in which cycle it arrives, and one
  sweep or two are both correct at the ports.

Mutant 106 was set aside by sign-off's rule (it changes only a RAM's idle pins), and two were proved equivalent and
drawn again. The survivors named before this release are caught now: the DMA front end's pointer line in entry 11
and core 2's slot select by the ordering and workload runs, and the AXI master's clock gate stuck open by the check
that ``axi_rready`` and ``axi_bready`` stay 0 from reset until the first request, tick or ring frame.

Hand-off check on bad inputs
----------------------------

``check_handoff`` now reads every view in full and compares each with the netlist. It was seen to fail on two bad
copies of revision A's hand-off folder::

    $ python3 tests/cases/handoff_fast_with_slow_delays.py build/slc/handoff build/bad_handoff_fast
    FAIL timing model, corners mean delay 8.3519 ns fast against 8.3519 ns slow
    check_handoff: 1 of 36 items failed in build/bad_handoff_fast
    $ python3 tests/cases/empty_handoff_lef.py build/slc/handoff build/bad_handoff_lef
    FAIL abstract             build/bad_handoff_lef/slc.lef empty
    check_handoff: 1 of 32 items failed in build/bad_handoff_lef

The verdict lines of both sign-off runs, the script's summary and revision B's hand-off check are in
``runs/38_release_excerpts.txt``.

CI
--

A clean-checkout run of ``.ci/run`` on commit 08c84e4, which added revision B to CI, passed in 1,117 seconds
(19 minutes), 8 steps passed. Its flow gave the same ``final.def`` as run 36, for both revisions.

Not checked here
----------------

The DRC deck does not check density. The protocol models (``make model``) were not run again for this release.
