Setup repair at placement, with the buffers kept
================================================

The placed timing of the kept flow is -1.88 ns at the ideal clock (trial t8), against the
target of -0.5 ns. The repair of run 21 met it, but it ran ahead of legalization, took out
10,225 buffers, resized 36,913 cells, and its layout routed with 11 markers and missed setup
by 1.13 ns at the preload table's read port. Trial t11 repairs on the legal placement and
keeps the buffers that synthesis and the electrical repair put in (``repair_placed_setup`` in
the router hooks, called from ``flow/detail_place.tcl`` when ``PLACE_SETUP_REPAIR=1``). The
inputs up to the scan-stitched database were those of t8, byte for byte. A first try aimed
the repair at -0.35 ns and changed a few cells at a time on the unlegalized placement; the
router took that repair back as a loss when it timed it in full, so it was dropped.

====================================== ================ ================
Figure                                 t8 (run 19)      t11 (this run)
====================================== ================ ================
placed worst slack, clk group          -1.88 ns         +0.33 ns
placed TNS                             -112.58 ns       0.00 ns
cells resized, buffers added           none             40,381, 3,968
design area at placement               4.831 mm2        4.873 mm2
global route (router's figure)         0.00 ns          -0.18 ns, TNS -0.20 ns
global route overflow, first pass      66,401 tracks    69,331 tracks
detailed route: markers left           0                0
fix stage                              5 rounds         2 rounds: 33 port buffers,
                                                        5 cells resized, 4 diodes
trim stage                             33 resized       22 resized; see below
====================================== ================ ================

The trim stage's reroutes at first left 7 route markers at the lower left corner of bank 0's
data macro 1, where wires from core 0's front end turn round the macro towards core 1, and one
round of diodes left four antenna pins. Further detailed routes on the same wires did not clear
the markers (7, then 6). The trim stage now routes the nets named in the marker report anew,
up to three times, and repeats its antenna rounds until none is left: the markers went from 6
to 1, then 5, then 0, with no antenna pin, in 37 minutes of router time for the stage.

A partial sign-off (``--only equiv,antenna,slack,electrical,routing``, out folder
``t11_part``) on the layout of t11 passed equivalence, antennas and routing, and failed on two
items::

    FAIL  electrical   17 of 19 items passed, 254 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer66225/A 0.7761 ns (at most 0.75)
    FAIL  slack        44 of 45 items passed, 255 s
            fail setup/func/ss_100C_1v60: -0.13578 ns (at least 0), dma_req_valid to u_dma_fe.u_clock_gate.u_cell/GATE; 3 of 71169 endpoints miss, by 0.2118 ns in all

The slew pin's driver is a clkbuf_16, so the trim stage had no stronger cell for it. The setup
miss is the DMA port's clock gate enable, which takes ``dma_req_valid`` from its pin through
two inverters and an or2_4 (0.71 ns into 47 fF); the gate's clock arrives 4.1 ns after the
edge, against the tree's mean arrival of 7.6 ns from which the port budget counts. The
router's own extraction read this path as met. Hold was +0.127 ns.

So the repair meets the placed target, and this layout routes clean, but it is not signed off,
and the flow keeps the placement of t8 with the repair off. The placed-timing target stays
open. Not run on t11: a fix of the two items, the whole sign-off and the ECO. The trim stage's
two changes are in the flow; on the layout of run 24, whose trim left no marker and no antenna
pin, they change nothing. The repair variant of run 21 is no longer in the stage script.
