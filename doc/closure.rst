=============================
Barbacena-SLC closure notes
=============================

Both revisions of ``slc`` are closed at the specification's limits on one layout: revision A from the frozen RTL
by the flow, and revision B as an ECO on revision A's routed database. The run records under ``runs/`` hold the
detail, and each figure here names its run. The SRAM views are typical only, so every slack and power figure that
involves the macros is an estimate.

Revision A (level ``slc``)
==========================

What was closed and how
-----------------------

The block was signed off at its final outline, 2864 x 2148 um (6,151,872 um2 against the goal of at most
6,160,000), in run 36, with 29 groups passed. The outline and the floorplan came last. Closure before them, on a
7 mm2 outline, went through these steps.

* Routing. The first layouts overflowed where the placer filled the channels between the macros, and where the
  AXI pins sat far from the table. Channel widths, soft blockages and the pins' places followed the congestion maps
  (runs 01 to 08). Repairs that remapped logic broke equivalence at a macro input (run 11), so every repair keeps the
  synthesized logic (run 14).
* Setup. The four kinds of failing path at ss were closed in the RTL before freeze (run 16): the checked line
  registered ahead of the response crossbar, clock-gate enables from flops, the arbiter's grant as a short pick from
  flops, and the write buffer's line-read check a cycle earlier. The placement is repaired at the ideal clock on the
  legal placement with the buffers kept (runs 25 and 28), which took the placed slack from -1.88 ns to +0.33 ns.
* Electrical and antennas. A fix stage on the routed database buffers every port that meets logic, repairs slew and
  load on extracted routes and adds diodes (runs 20 and 22). A trim stage resizes the drivers of pins over 90% of
  the slew limit (run 24). The closing stage repairs in up to three rounds on the parasitics that sign-off extracts
  from the layout before each round (run 28).
* Hold. The flow's own hold figure disagreed with sign-off's, because the final stage extracted the layout but
  never read the extraction back into the timer. It now reads the parasitics and then the constraints (run 32).

At the 55% outline, three arrangements went to global route on one netlist (run 31). Today's rows of rotated
macros overflowed by 106,051 tracks. Three columns of unrotated macros with a logic corridor, banks by rows, had no
overflow and met timing at global route, and were kept. The channels that no cell may use were closed to the core's
edge (run 33, after a buffer stood 16.56 um from a tap), and then lost their rows too (run 36, after the early
sign-off found 4.3% of the rows untapped). Clock gates are placed before the tree, which brought the mean ``clk``
latency at ss from 6.935 to 5.178 ns.

Figures
-------

======================================  ===================  ======
Figure                                  Value                Run
======================================  ===================  ======
setup slack, ss 1.60 V 100 C            +0.276 ns            36
hold slack, ff -40 C 1.95 V             +0.104 ns            36
placed setup slack, ideal clock         +0.557 ns            36
cell area                               1.386 mm2            36
utilization (placed)                    53.0%                36
wire length                             7.49 m               36
power at tt, workload (estimate)        302.1 mW             36
IR drop, worst rail (estimate)          0.103%               36
clk latency and skew, ss                5.178 ns, 0.355 ns   36
ring_clk latency and skew, ss           2.806 ns, 0.027 ns   36
idle standard-cell power                5.6% of full load    36
router violations, DRC, LVS             0, clean, clean      36
======================================  ===================  ======

The release run (run 38) made the same layout byte for byte from a clean checkout and repeated these figures,
except the workload power (299.4 mW) and the idle power (5.5%), which follow the testbench's workload run.

What failed on the way
----------------------

==========  ===========================================================================================
Run         Failure and its cure
==========  ===========================================================================================
11          Equivalence failed at one macro input after the router's logic remap; repairs now keep the logic
19          Slew at 68 pins, 247 ports without a buffer and 4 antenna nets; the fix stage followed
23          SIGNOFF OPEN on 5 slew pins of at most 0.767 ns; the trim stage followed
21, 25      A placement repair that ran ahead of legalization lost 1.13 ns at the table's read port; it was
            moved onto the legal placement
28          A DMA clock-gate enable 0.136 ns short at sign-off; the closing rounds repaired it
31          Rows of rotated macros overflowed at the new outline; three columns replaced them
33          A buffer 16.56 um from a tap in a south-channel pocket; the closed channels reach the core's edge
34          The early sign-off found 4.3% of the rows untapped; the closed channels lose their rows
==========  ===========================================================================================

Spare cells (release 1.1)
-------------------------

Release 1.1 adds 440 spare cells and 62 ties in the base (specification, section "Spare cells") and closes revision
A again on the same outline (run 39). The spares cost 0.2 points of utilization (53.2% with them, 53.0% without),
20 ps of placed slack and 0.10 ns of setup slack at ss (+0.172 ns against +0.276 ns), and revision A keeps every
sign-off group and project check. Three things in the base serve revision B: its 40 input nets, its flag's D net
and the spares' tie nets are routed on met1 to met3, a third of the met1 to met3 tracks stays free over the two
pools where its nets run, and the pools stand at half density.

* Spare flops first took the clock port's own net, and the tree's mean ``clk`` latency at ss rose to 5.567 ns
  against the 5.5 ns target (run 39a). On their nearest register's clock net it is 5.209 ns.
* met1 obstructions over the spares' outputs, meant to keep revision A's wires off them, left the detailed route
  761 markers and were dropped (run 39).

What stays open
---------------

* ``check_floorplan.channels`` in ``signoff/pending``: by the floorplan's own count, the corridor's foot east of
  the table carries 82% of its tracks and the 40 um slot west of it 101%, against the floorplan's 70% rule. The
  trial route of the same placement had no overflow and the detailed route no violation (runs 31 and 36).
* The row gaps carry up to 90% of their horizontal tracks and the corridor below its head 79%, which leaves little
  room for change there.
* Utilization is 53.2% with the spares and 53.0% without them, under the 55% target, because the outline was fixed
  from an earlier layout's cell area.
* The clock tree's ss latency has 0.29 ns of margin on run 39's placement (5.209 ns against 5.5 ns), but missed by
  38 ps on run 34's and by 67 ps with the spare flops on the port's net (run 39a), so its margin depends on the
  placement and on where new sinks hang.

Revision B (level ``slc_eco``)
==============================

What was closed and how
-----------------------

Revision B drives the preload urgency flag, which revision A ties to 0, from a comparator of the remaining preload
line count and the registered cycles left. From release 1.1 the ECO changes metal only (specification, section
"Metal-only ECO"): the comparator, synthesized onto the spare types, takes the spares of the pool beside the
cycles-left registers as one block, its nets are routed on met1 to met3 in a scratch session in which every other
net is held as special wiring, and their wiring is spliced into the edited DEF. Repair rounds buffer slow nets and
put diodes on antenna pins, with spares only. Sign-off's frozen check passes on ports, pins, outline, clock tree,
placement and base layers, and on via3, met4, via4 and met5 (run 40).

* Release 1.0 copied the comparator's cells in as new cells: 93 added, none moved (runs 17 to 37).
* On spares, gates matched one by one split the cone over two pools, and its 2x gates' nets, routed three to four
  times their span among held wires, reached 1.04 ns of slew. The cone now stands as one block, each gate next to
  its drivers and loads, and registers far off or with a 1x output reach it through spare buffers (run 40,
  tries 1 to 3).
* Q nets of the input registers are routed again whole, and came out up to 2.8 times their old length, with met4
  held or not; a repair round drives such a net through an 8x spare buffer (run 40, try 4).
* The 670 um wire to the flag broke the antenna rule at the flag's input; it now ends on a buffer of a small pool
  beside the flag (run 40, try 7).

Figures
-------

======================================  =======================================  ======
Figure                                  Value                                    Run
======================================  =======================================  ======
cells added, moved, resized             0, 0, 0 (limit 300 added or moved)       40
spares used                             97 (67 gates, 10 4x and 20 8x buffers)   40
nets rerouted                           159                                      40
masks unchanged                         base layers, via3, met4, via4, met5      40
masks changed                           li1, mcon, met1, via, met2, via2, met3   40
setup slack, ss                         +0.171 ns                                40
hold slack, ff                          +0.063 ns                                40
equivalence with the patched RTL        equal                                    40
======================================  =======================================  ======

What failed on the way
----------------------

======  ===========================================================================================
Run     Failure and its cure
======  ===========================================================================================
17      The whole synthesis's cone missed by 0.70 ns; the comparator is synthesized alone
17      3 load and 45 slew misses on the inputs; input buffers and output repeaters
24      One revision A net at 0.776 ns after the ECO's route; the slew step of run 26
26      Slew and load repair on the moved nets left 2 pins at 1.025 ns; replaced by the next drive
        strength or a new route of the net alone
40      The tries that set the metal-only ECO (run 40's table): pool density, gate placement, buffer
        strengths, met4, the router's antenna cells, the flag's antenna, shut-in pins
======  ===========================================================================================

What stays open
---------------

Revision B needs the system integrator's approval before use, because it can delay the running partition's late
writes behind preload fills. Nothing of its sign-off is open.

The 105 MHz grade and the mended RTL (release 1.2)
==================================================

Revision A is closed by the flow at 9.5 ns (level ``slc_fast``) on the outline of release 1.1 (run records
``42_speed_grade`` and ``43_port_and_replay_mends``). Release 1.1's layout had -0.214 ns and 442 short endpoints at
9.5 ns, nearly all of them the banks' lookup result to ``victim_pointer``; synthesis, placement and repair at the
new period closed every register class. What failed on the way and its cure: the tree builder moved a port clock
gate away from its pin (held firm since), repair hung a port gate's enable at the end of its port's buffer tree
(the closing stage takes the enable from the front of the tree), and a general spare cluster stood inside the
comparator's pool, where revision B's route could not close (pools are set out first).

The mended RTL of release 1.2 added a direct offer from the pins on a busy port, and with it the region compare of
the address pins into the offer register came back 0.043 ns short at 9.5 ns on the DMA port (run 43a). The offer's
kind is decoded from its registered line since, and the layout of run 43b passed sign-off's slack and electrical
probe at 9.5 ns with +0.041 ns of setup and +0.104 ns of hold, and revision B's change on it with +0.040 ns.

The release run then found a spare flop on the raw ``rst_n`` (run 44a), and the spare stage's cure moved the
placement. On the placement of release 1.2 (run 44) the closing rounds did not repair the banks' lookup result to
``victim_pointer``: 33 endpoints miss 9.5 ns by up to 0.055 ns on sign-off's extraction, while the same layout has
+0.22 ns at 10 ns. Release 1.2 is therefore signed off at 100 MHz only, and the 105 MHz grade stays open with its
figure in ``signoff/pending`` (``flow.setup_slack``). Two faults of the closing stage were found and mended on the
way: a round's edits can leave a slew miss that only the next round's probe finds (run 43a), and a round whose setup
repair was taken back left the nets it had touched without wire (run 44b), which the stage now routes again.

The clock tree's ss latency depends on the placement: 6.963 ns for ``clk`` on run 43b's placement, over the target
of 5.5 ns, and 4.724 ns on the placement of release 1.2.

The replay and order mend (release 1.3)
=======================================

The mend of release 1.3 (run 45) took 2,400 synthesized cells out of the ports and put the order hold's sample and
the reservation's replay into the banks' compare, and the held-write mark into the buffer's push. Three trial
layouts of its steps closed at 10 ns, with between +0.29 and +0.35 ns of setup, and the last two at 9.5 ns within
0.06 ns or better. On the first, the DMA port's gate enable came 0.36 ns short at 9.5 ns before the closing rounds,
which repaired it.

Two layout faults were found on the way. On the placement of the mended RTL the ``clk`` tree came out at 6.491 ns
mean register latency at ss, over its 5.5 ns target, where the tree builder did not join far cells in twos to
fours, and revision B's ECO stopped for want of a spare buffer near a cycles-left register, which stood 400 um from
the comparator's pool. The cure was one 8x spare buffer beside each of the 24 cycles-left registers, in revision A's
base. With it the ECO takes its input buffers there, and the placement that it gives has the tree at 5.400 ns. The
tree builder's settings tried against the latency are in run 45's record; none was taken, because none held on
every placement, so the latency still rests on the placement.

The reservation and double-bit error mend (release 1.4)
=======================================================

The mend of release 1.4 (run 47) took the reservation's other-bank release and its settle counter out of the
arbiter and put a check of both banks' error reports into each bank's post-compare stage, which leaves 393
synthesized cells fewer (60,352 against 60,745). That check also reaches the bank's line-read pick, which feeds the write buffer's
line compare a cycle ahead, and that path is now the worst of the layout at the 105 MHz grade: on release 1.4's
layout (run 48) ``u_bank0.post_client`` to ``u_wtb.check_busy`` misses 9.5 ns by 0.011 ns on sign-off's extraction,
the only endpoint that does, and the closing rounds did not repair it. At 10 ns the same layout has
+0.231 ns. The 105 MHz grade is not signed off in this release, and the route check's setup item is listed in
``signoff/pending``.

Two trial layouts went to GDS, one of each RTL step, and revision B's ECO ran through on both, with 87 and 101
spares for its change. The second trial is the release layout byte for byte. Its ``clk`` tree is 5.436 ns mean
register latency at ss, within the 5.5 ns target, with the spare buffers of release 1.3 beside the cycles-left
registers. With fewer cells on the same outline, utilization fell to 52.9% with the spares and 52.7% without,
both under the floorplan check's band, and both stand in ``signoff/pending``.

The idle reservation mend (release 1.5)
=======================================

The mend of release 1.5 (run 49) adds the arbiter's ``live == 1`` flags, the active-reservation and room logic
and the bank's room check, 719 synthesized cells in all (61,071 against 60,352). With them the cells fill 53.2%
of the core with the spares and 53.0% without, back inside the floorplan check's band, and the outline stays as
frozen. On the new layout the route check meets the 105 MHz grade's 9.5 ns on both revisions (0.00 ns on revision
A, +0.08 ns on revision B, on sign-off's extraction), and the ``clk`` tree is 4.845 ns mean register latency at
ss. Revision B's ECO uses 104 spares (67 comparator gates, 27 input, 2 output and 8 repair buffers). Its final
stage had read every pin near the slew limit as an instance pin and stopped on two output ports of the new layout;
it now takes a port's net by its terminal.

The ring clock's tree misses its target by 13 ps: 3.013 ns mean register latency at ss against 3.0. The placer
puts the ring bridge at the foot of the corridor beside the AXI master, which ends the register chain, about 2 mm
of clock wire from the ``ring_clk`` pin, where the floorplan plans it beside the pin. Two trial layouts moved the
bridge to its planned box after global placement. On the first, which moved the reset synchronizers as well, the
tree builder's report gave the ring clock under 0.9 ns of latency, but the closing stage left a slew miss on a buffer chain to a
tag macro in the south channel that each round made worse, and revision B's ECO found too few routable spares in
its comparator's cluster. On the second, with the bridge alone, the fix stage on the routed database did not
converge. Neither move is in this release, and the ring clock's latency is listed in ``signoff/pending``.
