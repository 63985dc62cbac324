The 105 MHz grade: revision A closed at 9.5 ns
===============================================

Run 42 is the work of closing revision A at the 105 MHz grade (clk at 9.5 ns, budgets as shares of the period;
specification, section "Speed grades") on the outline of release 1.1, and revision B's metal-only ECO on that
layout. Every slack figure of a path through a macro is an estimate, since the SRAM views are typical only.

Before: release 1.1's layout at 9.5 ns
--------------------------------------

``signoff run signoff/slc_fast.toml --only timing`` on the layout of release run 41 (own ``--out``):

* setup at ss -0.214 ns, ``u_bank1.back_line[3]`` to ``u_bank1.victim_pointer[162]``; 442 of 71,192 endpoints
  miss, by 47.5 ns in all; hold +0.065 ns; electrical, corners, clocks, sdc, constrained and exceptions passed
  (the SDC with its budgets as shares of the period was accepted).

The classes below come from ``scripts/endpoint_slack.tcl`` on sign-off's ss parasitics of each layout and
``scripts/endpoint_classes.py``. That listing found the same 442 failing endpoints and the same worst slack
within 2 ps of sign-off's. Its port budgets count from a reference register that it picks itself, so an output
port's slack can differ from sign-off's (``dma_rsp_data[87]``: +0.227 ns here, +0.492 ns in sign-off).

=====================================================================  ==================  ==================
Class (endpoints under 0 ns / under 1 ns, worst)                       Release 1.1 at 9.5  Run 42 at 9.5
=====================================================================  ==================  ==================
bank lookup result to ``victim_pointer``                               372 / 384, -0.215   0 / 384, +0.155
bank lookup result to fill, marks, invalidation, queue, tag booking    29 / 1731, -0.144   0 / 792, +0.178
front-end queue read to issue and slot registers                       3 / 1345, -0.138    0 / 710, +0.256
port inputs to the port clock gates                                    0 / 4, +0.198       0 / 4, +0.116
port inputs to entry and issue registers (R4-2)                        14 / 601, -0.080    0 / 166, +0.096
preload state, bank taken, write_ok to the banks' front registers      4 / 386, -0.102     0 / 0
write-through ``delay_valid`` to entry and slot data                   0 / 1088, +0.128    0 / 0
AXI inputs                                                             0 / 54, +0.183      0 / 77, +0.208
SRAM read data to ``captured`` (estimate)                              0 / 7, +0.212       0 / 1, +0.850
others                                                                 20 / 1234, -0.149   0 / 1158, +0.147
=====================================================================  ==================  ==================

The run 42 column is the layout of run 42b (the same synthesis and placement as the final one up to the spare
stage); the final layout's classes were not listed again.

Tries
-----

42a, the flow at 9.5 ns
   Synthesis, placement, the tree, every repair and the closing probes read ``constraints/func_fast.sdc``.
   Synthesis at 9.5 ns gave 61,706 cells (60,922 at 10 ns). Placement repair reached a worst slack of 0 on the
   placement estimate, and sign-off's first probe of the routed layout found one endpoint of 71,192 short:
   ``core0_req_valid`` to core 0's clock gate, -0.231 ns. The tree builder had moved that gate 800 um from its
   pin towards its registers. Fix: ``flow/cts.tcl`` holds the five port gates and their enable cells FIRM while
   the tree is built. The next probe passed: setup +0.188 ns, hold +0.075 ns at 9.5 ns, and +0.456 ns at 10 ns.
   Every register class above closed by placement and repair at the new period, with no RTL change.

42a, revision B
   The ECO mapped the comparator onto the comparator's pool as before, but the router left 12 shorts on met2
   among its nets after one call, and 10 after three. Revision A's wires took 62% of the met2 tracks over the
   pool (58% on release 1.1's layout).

42b, half the tracks over the comparator's pool
   ``flow/global_route.tcl`` leaves half the met1 to met3 tracks free over the comparator's pool (a third
   before). Probe at 9.5 ns: setup +0.096 ns, hold +0.088 ns. met2 use over the pool fell only to 1.27 um/um2
   (from 1.34), and the ECO left 4 shorts. Passing over the spares beside each marker and trying again
   (``flow/eco_rounds.sh``) moved the markers but did not clear them in four tries.

42c, pools first
   The cause was in the spare stage: general cluster ``g2`` had been set out in the middle of the comparator's
   pool, so both sets of spares and ties filled the same rows, where every marker of 42a and 42b lay.
   ``flow/spares.tcl`` now sets out the pools first and makes each block a keep-out for the blocks after it
   (``g2`` went 50 um south), and the floorplan check fails a general cluster's spare inside a pool
   (``tests/cases/bad_floorplan.tcl`` moves one in; the check failed with "spare_g0_inv_2_0 inside pool
   cycles"). The first probe then found core 0's gate enable 0.067 ns short: repair had hung the enable cell
   five inverters (1.8 ns) down the buffer tree that spreads ``req_valid`` over the port.

42d, port enables taken from the front of the tree
   The closing stage (``flow/close.tcl``) connects a port gate's enable cell to the node of the same polarity
   nearest the port, past the port's own first cell, and takes out the drivers that are left with no load; this
   moved the enables of cores 0, 1 and 2 three to four cells nearer their pins. Sign-off's probe of the closed
   layout passed slack and electrical at 9.5 ns: setup +0.088 ns, hold +0.107 ns. Revision B's ECO then routed
   at its first try: 92 spares used (67 comparator gates, 23 input buffers, 2 output buffers), 155 nets changed,
   a repair round buffered 9 slow Q nets with spare buffers, no wiring fault or antenna violation.

Project checks on the final layout
----------------------------------

Floorplan: outline unchanged, every item passed but two open ones in ``signoff/pending``: utilization 53.0% with
the spares and 52.8% without them (the new item ``utilization_logic``, under the band's 53%), and the channels,
counted again, at 73% at the corridor's foot and 86% in the slot. Clock tree: ``clk`` mean latency 5.445 ns at ss
against the target of 5.5 ns (55 ps to spare, against 0.29 ns on release 1.1's layout; R4-4), skew 0.483 ns;
1.982 ns and 0.153 ns at ff; ``ring_clk`` within its targets. Route (no marker, slack of the final report met),
scan shift of all 17 chains, equivalence of revision A with the RTL, and revision B's route check and equivalence
with the patched RTL passed. Idle power was measured on run 42b only (5.8%).

Revision B at 9.5 ns
--------------------

``signoff run signoff/slc_fast_eco.toml --only frozen,slack,electrical`` on revision B's final layout: frozen
passed (11 items: no cell added, removed, moved or resized, base layers, via3, met4, via4 and met5 unchanged),
slack and electrical passed, setup +0.085 ns and hold +0.107 ns. Revision A's probe at 10 ns
(``signoff/slc.toml --only slack,electrical``): setup +0.361 ns, hold +0.107 ns.

What was not run
----------------

No whole sign-off of any level was run on the final layout in this run; only the probes named above. The
release run of release 1.2 (``make signoff`` of all four levels from a clean checkout) was not made.
