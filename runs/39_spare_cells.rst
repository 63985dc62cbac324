Revision A with spare cells
===========================

Run 39 is revision A built from the frozen RTL with the spare stage (``flow/spares.tcl``) between the first global
placement and the scan stitch, as the specification's section "Spare cells" plans it, and signed off whole. The
flow ran at 4 threads and the sign-off at 8. The SRAM views are typical only, so every slack and power figure that
involves the macros is an estimate.

The spare stage set out 440 spares and 62 tie cells in 16 general clusters and five pools::

    cycles   at  2072.6   536.9 um (0 um from its centre), 124 spares, 14 ties
    count    at  1796.1   371.1 um (0 um from its centre),  65 spares, 7 ties
    flag     at  1758.0   893.5 um (0 um from its centre),   9 spares, 1 ties
    spares 440, ties 62, spare area 4211.5 um2 without the ties

The floorplan check counts them apart and finds them tied and clear of the row gaps, the south channel and the slot
west of the table::

    PASS utilization  53.2% of 2.538 mm2 (target 55%, band 53 to 57%), cells 1.350 mm2; without the 502 spare cells of 4444 um2, 53.0%
    PASS spares       440 spares and 62 ties, tied and clear of the gaps and the slot
    OPEN channels     row at 241, channel 1228 to 1268 um: 125 wires on 124 tracks (101%); ... 1748 to 2156 um: 1078 wires on 1307 tracks (82%)
    check_floorplan: no check failed; open, as signoff/pending lists: channels

Results
-------

The whole sign-off passed every group but ``record``, which compares the figures with ``runs/signoff.csv`` of
release 1.0: the spare flops add 48 endpoints to those that the scan controls' case analysis leaves untimed (7,408
against 7,360, over the 2% allowed). The release run records the new figures. ::

    SIGNOFF FAIL slc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            fail excepted_endpoints: 7408, recorded as 7360 (within 0.02)

================================  =====================  =====================
Figure                            release 1.0 (run 38)   run 39
================================  =====================  =====================
spare cells and ties              none                   440 and 62, 4,444 um2
utilization, with spares          53.0%                  53.2%
utilization, without spares       53.0%                  53.0%
placed setup slack, ideal clock   +0.557 ns              +0.537 ns
setup slack at ss                 +0.276 ns              +0.172 ns
hold slack at ff                  +0.104 ns              +0.065 ns
cell area                         1.386 mm2              1.396 mm2
wire length                       7.49 m                 7.53 m
power at tt (estimate)            299.4 mW               304.5 mW
IR drop, worst rail (estimate)    0.103%                 0.103%
clk latency and skew, ss          5.178 ns, 0.355 ns     5.209 ns, 0.404 ns
clk latency and skew, ff          1.867 ns, 0.111 ns     1.901 ns, 0.140 ns
ring_clk latency and skew, ss     2.806 ns, 0.027 ns     2.731 ns, 0.020 ns
idle standard-cell power          5.5% of full load      6.5% of full load
================================  =====================  =====================

The project's checks on this layout passed: floorplan (with ``channels`` open as before), route, scan shift through
all 17 chains with the 23 spare flops in them, clock tree at ss and ff, idle power (12.5 of 193.1 mW at tt),
``make equivalence`` (the equivalence checker, exit 0 in 22 s, the spare flops in) and sign-off's ``equiv`` and ``rtl``. The
reset check reads only the RTL, which did not change. The port clock gates' enables from ``req_valid`` had +0.499
(core 0), +0.542, +1.009, +1.589 and +0.467 ns (DMA) of slack at ss on sign-off's extraction.

Tries that failed
-----------------

* Spare flops on the clock port's net (run 39a, the same layout otherwise). The whole sign-off passed its groups,
  but the clock tree check failed at ss: a mean ``clk`` register latency of 5.567 ns against 5.5, with 0.449 ns of
  skew. The 23 flops, spread over the die on the root net, lengthened the ungated branch, and the tree builder
  balanced the gated ones against it. Each spare flop now takes the clock net of its nearest register, behind that
  register's clock gate if it has one, which brought the mean latency to 5.209 ns. This is the placement dependence
  of finding R3-2: the spares' clock connection, not their places, moved it.
* met1 obstructions over the spare gates' outputs from global routing to the final stage, so that no wire of
  revision A could shut them in. The detailed route ended with 761 markers, 661 of them shorts against the
  obstructions where neighbouring pins had no other access. They were taken out again; the ECO now passes over a
  spare whose pin its router finds shut in (run 40).
* The first layouts with spares, before the pools took their final contents, are described in run 40, whose trials
  set them.

Not run here: the hand-off views and ``make model``, which the release run makes.
