A fix stage on the routed layout
================================

Sign-off of the routed layout still failed on five antenna nets, 17 pins over the 0.75 ns slew
limit at the slow corner and 34 ports that meet logic with no buffer between. The new stage
``flow/fix.tcl`` works on ``detail_route.odb`` and writes ``fix.odb``, which fill read in these runs.
It was run on a copy of a routed build whose scripts match this branch up to the detailed
route, but whose netlist was synthesized from slightly older RTL. Fill, the final stage and
the GDS were then made with ``make -o build/slc/detail_route.odb build/slc/final.gds``, so
that nothing ahead of the stage was rebuilt.

The stage
---------

The router's own ``check_antennas`` reports none of the five nets, while OpenROAD's checker,
which sign-off uses, reports all five. They are met4 side-area misses at the pins of bank 0's
data macros, for example ``net2080`` at ``u_bank0.g_data[3].u_data.u_macro/addr1[7]`` with a
ratio of 4427 against 400. The stage therefore writes a DEF, runs OpenROAD's checker on it
(``flow/antenna_check.tcl``) and reads the violating pins from its report. The reader stops
the stage when the log has no count or the report disagrees with it. A report cut after its
first net (``tests/cases/antenna_report_cut.tcl``) is refused:

.. code-block:: text

   antenna report build/cases/antenna_report_cut/antenna.rpt lists 2 nets, 1 with a violation,
   and 1 pins; the check counted 2 nets and 2 pins

Before the reader checked the pin count and that every listed net has a violation, the same
case was accepted, so the check was tightened until it failed.

The stage then repairs slew and load on extracted routes (the kit's max rules), puts a
``buf_4`` on every port that meets logic (found by query, clock ports aside, 34 ports), adds a
``diode_2`` beside each violating pin, legalizes only the new and resized cells with the rest
locked, takes the wires off the nets whose pins changed and routes incrementally. It repeats
the antenna check and the slew repair in up to three more rounds.

Two findings shaped it. In a first trial, one and then two diodes beside each macro pin left
all four macro nets failing with the required ratio still at 400, so the diode never joined
the met4 piece on the pin in the checker's view. Those nets are now held to met1 to met3 and
routed anew, and no macro pin failed after that. Also, the trial took the wires off every
diode's net, and each reroute moved neighbours and made new misses (5, then 31, then 15
pins). Diode nets now keep their wires and the router only adds the branch to the diode.
Slew repair must run on extraction that the repair reads: on placement estimates it found one
slew miss, on the extracted routes six.

Run 20a (commit 96fbd71)
------------------------

The stage's own report (``build/slc/reports/fix.txt``):

.. code-block:: text

   antenna_pins_before 5
   repair_buffers 11
   repair_resized 3
   port_buffers 34
   diodes 18
   nets_held_below_met4 5
   released_nets 92
   rounds 3
   antenna_pins_left 0
   route_markers_left 7
   router_antenna_nets 0

Round by round, the antenna check found 5, 11, 2 and 0 pins, and the router left 24, 1, 7
markers after its routes. The partial sign-off ran before the stage (``fix_before``, antenna
and electrical) and after it (``fix_after``, antenna, electrical, routing and slack). The
routing and slack figures before the stage are those of the earlier partial run ``t5_part`` on
the same layout.

=========================== ================================ ================================
Figure                      before                           run 20a
=========================== ================================ ================================
antenna nets                5 (net2080, ratio 4427 of 400)   0
slew pins over, ss          17, worst 1.318 ns               10, worst 0.802 ns
slew pins over, tt          1, 0.818 ns                      0
ports without a buffer      34                               0
routing markers             3 (met3), 1 short                13, 5 shorts
setup WNS, ss (estimate)    -0.645 ns, 953 endpoints         -0.645 ns, 1,261 endpoints
setup TNS, ss (estimate)    -164.9 ns                        -241.7 ns
hold WNS                    +0.099 ns                        +0.100 ns
=========================== ================================ ================================

The antenna and port checks pass, and their rows in ``signoff/pending`` now fail as stale, as
the capacitance row already did. The 10 slew pins left are the ones the stage did not touch.
The router's extraction puts them at 0.689 to 0.739 ns, and sign-off at 0.765 to 0.802 ns,
8 to 11% higher. run 20b therefore tried a slew repair with 10% of the limit in hand.

All 13 routing markers lie at the preload table's south-west corner, between (1030, 54) and
(1045, 67) um, where the router reports more nets than tracks. The short at (1440, 548) um of
the layout before is gone.

The worst setup path is unchanged, but 308 endpoints more miss. Of them, 290 start at
``u_bank0.fill_client``. The slew repair put ``load_slew67044`` (``clkbuf_1``) and
``load_slew67047`` (``buf_12``) into the net to ``_13530_/B2``, one of the 17 slew misses,
and these add about 0.77 ns on the path from ``fill_client[9]`` to the port front ends'
enables (-0.54 ns at ``u_core0_fe.slot_data[18]`` in the router's own extraction). The stage
runs no timing repair after the slew repair.

Not run here: equivalence of the new netlist, gate-level simulation, scan shift, and the
other sign-off checks. In the first trial one router process stayed alive at full load after
it had saved its database, and was stopped by hand. The runs after it ended normally.

Run 20b (commit 0fba6a8, not kept)
----------------------------------

The second run kept 10% of the slew limit in hand and routed again while markers were left.
The first slew repair found 45 misses, resized 45 cells and added 58 buffers, so 212 nets
were routed anew, and the first route took 13 minutes. After that, each round's slew repair
found new misses on the nets of the round before, and the rounds did not converge:

===== ================ ============== ===================
Round antenna pins     route markers  slew misses (10%)
===== ================ ============== ===================
0     5                13             45
1     36               21             14
2     15               26             7
3     7                unfinished     5
===== ================ ============== ===================

(Each row gives the antenna pins and slew misses found at the start of the round and the
markers that its route left.) The run was stopped in its last route to leave time for this
record, so it has no sign-off figures. Commit 0fba6a8 is reverted, and the stage stays as in
run 20a, apart from the stricter report reader of commit 732eea6, which reads the four
reports of run 20a alike (5, 11, 2 and 0 pins). The 10 slew pins of run 20a want a repair of their own nets alone (for example
``insert_buffer`` or a larger driver on those nets), which the rounds do not disturb.

What is open
------------

- 10 pins over 0.75 ns at ss, 2 to 7% over, which the router's extraction does not see.
- 13 routing markers and 5 shorts at the preload table's south-west corner, left by the
  stage's routes (3 markers before).
- 308 more setup endpoints behind the slew buffers on ``_13530_/B2``, with no timing repair
  after the stage's slew repair.
- The stale rows of ``signoff/pending`` for antenna nets, ports without a buffer and
  capacitance.

The stage is not in the chain to fill. Setup on the layout of run 19 passes with 0.135 ns, and
the slew repair of run 20a cost 0.77 ns on one path and added router markers at the table's
south-west corner, so the flow ends at the detailed route, and ``make fix-trial`` runs the
stage on its own.
