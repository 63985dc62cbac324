Revision B in metal only
========================

Run 40 is revision B made on the routed layout of run 39 by ``make eco``, which now changes metal only
(specification, section "Metal-only ECO"), and signed off whole at the locked limits. The SRAM views are typical
only, so every slack and power figure that involves the macros is an estimate.

Mapping, routing and repair
---------------------------

The comparator, synthesized onto the spare types alone, is 67 gates (19 INV, 12 NAND2, 13 NOR2, 13 AOI21, 10
OAI21). The ECO took the pool beside the cycles-left registers for it, buffered the 16 count bits with 8x buffers of
the count's pool and ten 1x cycles-left registers with 4x buffers of the block, and put the output through an 8x
buffer of the block and one of the flag's pool::

    eco_spares_used 95: 67 comparator gates in cluster cycles, 26 input buffers, 2 output buffers
    eco_flag_distance_um 670
    eco_nets_changed 157
    eco_route_held_nets 92845 with 2281967 shapes
    eco_round_0_slow_nets 2: _00180_ _00198_
    eco_round_0_worst_slew 0.95
    eco_repair_1_buffers 2: _00180_ spare_cycles_buf_8_54 sky130_fd_sc_hd__buf_8; _00198_ spare_cycles_buf_8_46 sky130_fd_sc_hd__buf_8
    eco_round_1_slow_nets 0:
    eco_wiring_faults 0
    eco_antenna_violations 0

The scratch session held 92,845 nets as special wires and routed the 157 changed nets on met1 to met3 with no
marker left. Two cycles-left registers' Q nets came out at up to 0.95 ns of slew on the router's extraction, since a
Q net is routed again whole among held wires; the repair round drove each through an 8x spare buffer beside its
register and routed those six nets again, after which no net of the change was over 90% of the limit. In all, 97
spares took part: 67 gates, 10 4x and 20 8x buffers. No cell was added, removed, moved or resized.

Masks
-----

The frozen check compares the final layout with run 39's. The cells and fill and every shape on via3, met4, via4 and
met5 are unchanged. The local interconnect changes only by the li1 pads of the 153 contacts that the router put on
the spares' pins (a trial that named li1 among the held layers failed on exactly these), so revision B takes new
masks for li1, mcon, met1, via, met2, via2 and met3, and shares the base layers and the four top masks with
revision A. ::

    pass base_layers: 0 changes
    pass layer/via3: 0 changes
    pass layer/met4: 0 changes
    pass layer/via4: 0 changes
    pass layer/met5: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=159

Sign-off
--------

The whole sign-off of ``slc_eco`` passed every group but ``record``, which compares the figures with
``runs/signoff.csv`` of release 1.0: no cell changed against 93 then, and the spare flops' 48 more untimed
endpoints. The release run records the new figures. ::

    PASS  frozen       11 of 11 items passed, 539 s
    SIGNOFF FAIL slc_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
            fail eco_cells_changed: 0, recorded as 93 (within 1.86)
            fail excepted_endpoints: 7408, recorded as 7360 (within 0.02)

================================  =====================  =====================
Figure                            release 1.0 (run 38)   run 40
================================  =====================  =====================
cells added, moved, resized       93, 0, 0               0, 0, 0
spares used                       none                   97
nets rerouted                     not counted            159
masks changed                     every layer            li1 to met3 (seven)
setup slack at ss                 +0.271 ns              +0.171 ns
hold slack at ff                  +0.105 ns              +0.063 ns
cell area                         1.387 mm2              1.396 mm2
wire length                       7.50 m                 7.54 m
power at tt (estimate)            299.4 mW               304.6 mW
================================  =====================  =====================

The project's revision B checks passed on this layout: the route check, scan shift through all 17 chains, and
``make equivalence-eco`` (the equivalence checker, exit 0) of the routed netlist against the patched RTL.

Spares cut in half
------------------

``tests/cases/eco_spares_cut.tcl`` takes every second spare of each type out of a copy of revision A's routed
database. The ECO then stops with a plain message and exit 1::

    eco: no spare cluster within 500 um of the input registers' centre (1962, 470) holds the comparator's 67 gates;
    short: g2 (90 um): inv_2 1 of 19, ...; cycles (168 um): inv_2 12 of 19, nand2_2 8 of 12, o21ai_2 7 of 10,
    nor2_2 9 of 13, a21oi_2 9 of 13; count (263 um): inv_2 4 of 19, ...; write1 (444 um): inv_2 2 of 19, ...

Tries that set the plan
-----------------------

Each try below ran the ECO on a routed layout with spares (at the trim stage, before the closing rounds) and read
its nets on the router's extraction. Each fix went into the spare stage or the ECO.

==  ===================================================  ======================================================
#   Try                                                  Outcome, and what followed
==  ===================================================  ======================================================
1   Pools set out side by side (108 cells in about        the scratch route left 4 markers between the block's
    50 by 25 um), gates matched one by one                own nets; pools now take every second row and every
                                                          18 sites
2   Spread pools, gates at the spare nearest the block's  13 pins over 0.75 ns: internal nets of 2x AOI21 and
    centre                                                NOR2 gates at 0.94 to 1.04 ns, routed 3 to 4 times
                                                          their pins' span; gates now placed next to their
                                                          drivers and loads
3   Gates placed by drivers and loads, count bits on 4x   7 pins over, up to 0.81 ns; a 4x buffer's 570 um route
    buffers                                               read 0.77 ns at its far end, so the count's bits take
                                                          8x buffers
4   The same with met4 open to the changed nets           10 pins over against 13 with met4 held: the Q nets of
                                                          the input registers ran 1.5 to 2.8 times their old
                                                          length either way (``cycles_left[2]``: 101 to 280 um),
                                                          so met4 stays held and the repair rounds buffer them
5   Guides as wide boxes around each net, for the         worse: two NOR2 nets at 1.40 and 1.51 ns; dropped
    detailed router to find its own way
6   The router's own antenna cure                         it added ``antload`` buffer cells in the scratch
                                                          session; the route now cures antennas with metal only
7   One 8x buffer driving the 670 um to the flag          the flag's D input over the met2 side-area ratio (820
                                                          against 400); a flag pool gives the wire a buffer to
                                                          end on
8   A third repair round                                  it took a buffer 80 um from its driver, whose route read
                                                          1.19 ns against 0.68 the round before; a round that
                                                          comes out slower is now given up
9   An AOI21 output shut in by held wires                 the router found no access point (DRT-0073); the ECO
                                                          now passes over such a spare and tries the round again
==  ===================================================  ======================================================

Against release 1.0, whose revision B added 93 cells and moved none, revision B now adds none and reroutes 159 nets.
