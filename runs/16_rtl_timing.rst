RTL changes for setup at the slow corner
========================================

Run 16 is a series of RTL changes against the four kinds of failing setup path at ss 1.60 V
100 C, each measured by the flow from synthesis to global route (``make synth``, ``make cts``
and the global route stage) on the full design. The starting point is the RTL of commit
18b6d50 with the flow and constraints of that commit, which none of the changes touch. Every
change passed the testbench (``signoff run signoff/slc.toml --only design,bench``) before it
was committed. The SRAM views are typical only, so every figure here is an estimate.

The failing paths of the unchanged RTL were these.

* The SEC-DED syndrome trees and the double-error decision of a bank ran through the response
  crossbar into the port's slot and entry control flops in one cycle
  (``u_bank0.captured`` to ``u_core1_fe.load_index``, -0.28 ns after the tree and repair).
* A bank's clock-gate enable waited for the whole arbitration, because it took the lookup
  grant, while the gate gets its clock about 3 ns before the flops
  (``u_arb.bank_taken`` to ``u_bank1.u_clock_gate``, -0.82 ns after the tree, -1.90 ns at
  global route).
* The same arbitration, about 20 levels, fed the request crossbar and the banks' front
  registers (``u_bank0.front_wdata``, -1.28 ns at global route).
* A port's gate took ``req_valid`` through an or of its state
  (``core0_req_valid`` to ``u_core0_fe.u_clock_gate``, -0.29 ns after the tree).

Changes
-------

``c1`` (commits 0dc89a4 and a78dab5) registers the checked line, its error flag and the
response kind beside each bank at edge 7, spending the hit pipeline's spare cycle. A hit now
takes 9 cycles, the limit, and responses reach the bus seven cycles after their slot. A port
drops its offer only after a replay lands, because hits now land in the cycle of a streaming
port's next grant. The testbench's latency check moved from 8 to 9 in a commit of its own.

``c2`` (commit cfdb886) opens a bank's gate on any registered offer that names the bank, in
place of the grant, and a port's gate on ``req_valid`` or ``awake``, a flop on the free clock.
``req_ready`` moved to the free clock. The first attempt of this change failed 5 of the 12
testbench runs with stale read data: with ``awake`` reset to 0, the port's gate stayed shut
during reset, and the simulation, which starts with the synchronized reset already low, never
reset the port's flops (``issue_slot`` stayed 0, so the write-after-read check compared the
wrong line). ``awake`` is now 1 in reset.

``c3`` (commit ea2572b) makes the grant a short pick: a registered mask for the round robin,
four fixed-priority groups, a flop for ``write_tokens != 0`` and a one-hot charge.

``c4`` (commit 4fe8efe) feeds a bank's busy state, an or of about 25 flops, to its gate
through one flop on the free clock.

``c5`` (commit 2043f1e) loads the free tail entry of a port whenever ``req_ready`` is high, so
that ``req_valid`` no longer drives the enables of the entries' data flops.

``c6`` (commit 3004e82) registers the write buffer's line-read check a cycle ahead, on the line
that each bank's read request register takes next, also against the write pushed in that
cycle. It answers the worst path of c2 and c4, described below.

``c7`` was tried on top of c6 and not kept. It opened each port's gate from ``awake`` alone and
gave the offer register a small gate of its own, opened by ``req_valid``, so that a sleeping
port took its first request into the offer register only and wrote the entry from there a
cycle later. It passed the testbench, and the ports' main gates had 4.3 to 5.6 ns of slack at
global route. But the tree put the small gate as early as the large one (clock at 4.88 ns
against 7.99 ns at the leaves), so ``core0_req_valid`` still missed it by 0.19 ns, and the
second write path into every entry took synthesis from 60,922 to 74,130 cells, with global
route at -1.51 ns and -983.58 ns TNS.

Results
-------

Placed timing uses the ideal clock (``placed_timing.txt``), repair is after the clock tree and
repair on placement parasitics (``repair_timing.txt``), and global route is the flow's report
after its repair on global routes (``global_route_timing.txt``). Cells are synthesized cells
from ``make synth``. WNS and TNS are in ns.

=======  ==========  ==========  ==========  ==========  =========  =========  ========  ======
RTL      placed WNS  placed TNS  repair WNS  repair TNS  route WNS  route TNS  overflow  cells
=======  ==========  ==========  ==========  ==========  =========  =========  ========  ======
18b6d50  -2.34       -432.53     -0.82       -27.19      -1.90      -295.04    5,230     64,072
c1       -1.99       -346.15     -0.42       -0.72       not run                         64,304
c2       -0.83       -85.70      0.00        0.00        -2.83      -1,598.33  13,308    64,185
c3       -0.92       -59.44      0.00        0.00        -0.61      -16.56     7,435     61,198
c4       -2.30       -2,568.20   -0.18       -2.20       -2.82      -420.02    8,027     60,972
c5       -1.44       -189.18     0.00        0.00        -0.05      -0.07      8,944     61,260
c6       -0.75       -13.70      0.00        0.00        -0.08      -0.17      6,519     60,922
c7       -2.81       -2,005.50   0.00        0.00        -1.51      -983.58    9,062     74,130
=======  ==========  ==========  ==========  ==========  =========  =========  ========  ======

Hold after repair is +0.07 ns on the unchanged RTL and +0.10 ns on every change. The paths
that the changes aimed at, at global route (the c6 column from a report on the global-route database):

==================================  =======  =====  =====
Endpoint                            18b6d50  c5     c6
==================================  =======  =====  =====
``u_bank1.u_clock_gate`` enable     -1.90    +1.24  +0.25
``u_bank0.u_clock_gate`` enable     -1.81    +1.21  +0.25
``u_dma_fe.u_clock_gate`` enable    -0.53    +0.12  -0.08
``u_core0_fe.u_clock_gate`` enable  -0.44    +0.22  +0.17
``u_bank0.front_*``                 -1.28    +0.02  -0.05
``u_core*_fe.issue_valid``          -1.29    +0.07  +0.20
``u_bank*.fill_read_pending``                       +0.68
``u_wtb.check_busy``                                +0.01
==================================  =======  =====  =====

The ECC path into the ports' control flops, -0.28 ns after repair on the unchanged RTL, has
+1.29 ns at global route in c5 (``u_core1_fe.load_index``).

Placement moves a lot between runs with small RTL changes, so the rows do not all improve in
order. Run c2 routed with 13,308 tracks of overflow, against 5,230 for the unchanged RTL, and
its worst path, like that of c4, was a path that the changes up to c5 did not touch: ``u_bank1.read_line``
through the write buffer's line check and the AXI master's ``read_ready`` back into the banks'
``fill_read_pending`` (-2.83 and -2.82 ns). It crosses the die twice in one cycle and comes up
whenever the buffer lands far from a bank. It did not come up in c3 or c5, and c6 took it out
of the cycle. c4's placed TNS came from the DMA port's entry enables behind ``dma_req_valid``,
which c5 removed. The margins in the table are thin because the flow's repair at global route
works each path down to about zero, so they say which paths are met, not by how much.

Checks
------

On the RTL of c6 the testbench passed all 12 runs, with a hit latency of 9 cycles, 1.000 lines
per cycle at peak and 0.500 for one port. Coverage and mutants (``signoff run signoff/slc.toml
--only coverage,mutants``, out folder ``mut_final``) passed with 99.6% of lines, 98.8% of
branches and 90% of the mutants caught, 90% of the control mutants. The survivors are an ECC
check-bit term, the AXI gate's enable stuck at 1, which no functional test can see, one bit of
``u_dma_fe.pointer_line``, the arbiter's drain condition and a port's slot select.
``make check-reset-x`` passed (23
control outputs known after reset), ``make check-floorplan`` passed with the utilization and
channel items open as before, and the early sign-off on the placed DEF of c6 passed lock,
placement, exceptions, constrained and sdc.

Detailed route
--------------

The detailed route (``make route``) was run once on c6, in 19 minutes. It left 1,587 router
markers after the mending step and 1,475 antenna nets after all three antenna rounds, which
did not lower the count, and extraction then refused the layout (853 faults of
touching metal), so there is no routed timing for it. The same stage on the unchanged RTL was
stopped after 57 minutes in its antenna rounds, whose last check found 34 antenna nets, so
the two cannot be set side by side. Run 14 ended with 27 markers. Whether the RTL changes or
the flow since run 14 cause the markers is not known.

Open
----

* A port's gate still takes ``req_valid`` from the pin, through one or gate, because the port
  must load its entry and offer on the handshake edge. Its slack depends on how early the tree
  gives the gate its clock: in c4, whose tree was deeper, ``u_dma_fe.u_clock_gate`` missed by
  1.22 ns at global route. Taking the pin out of the enable needs either a request register on
  the free clock, from which the entry is written a cycle later, or ``req_ready`` low while a
  port sleeps. Both change the port's behaviour at its pins or in its pipeline and go to review
  first, and c7 shows that a small gate of its own does not help while the tree puts every gate
  at the same early depth. In c6 it misses by 0.08 ns at global route.
* The DMA port's input paths to its offer register (``dma_req_wdata`` and ``dma_req_addr`` to
  ``u_dma_fe.issue_wdata`` and ``issue_noncacheable``) miss by up to 0.05 ns at global route in
  c5 and c6, and ``u_bank1.write_ok`` to ``u_bank0.front_mask`` by 0.05 ns in c6.
* The routed layout of c6 above, with its markers and antenna nets. No sign-off run was made
  on these layouts, so the setup and hold figures of sign-off and the README's table are not
  updated here.
