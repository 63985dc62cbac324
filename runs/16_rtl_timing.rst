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
=======  ==========  ==========  ==========  ==========  =========  =========  ========  ======

Hold after repair is +0.07 ns on the unchanged RTL and +0.10 ns on every change. The paths that the changes aimed
at, at global route:

==================================  ===================  =================
Endpoint                            18b6d50              c5
==================================  ===================  =================
``u_bank1.u_clock_gate`` enable     -1.90                +1.24
``u_bank0.u_clock_gate`` enable     -1.81                +1.21
``u_dma_fe.u_clock_gate`` enable    -0.53                +0.12
``u_core0_fe.u_clock_gate`` enable  -0.44                +0.22
``u_bank0.front_wdata``             -1.28                +0.02
``u_core1_fe.issue_valid``          -1.29                +0.07
==================================  ===================  =================

The ECC path into the ports' control flops, -0.28 ns after repair on the unchanged RTL, has
+1.29 ns at global route in c5 (``u_core1_fe.load_index``).

Placement moves a lot between runs with small RTL changes, so the rows do not all improve in
order. Run c2 routed with 13,308 tracks of overflow, against 5,230 for the unchanged RTL, and
its worst path, like that of c4, was a path that no change touched: ``u_bank1.read_line``
through the write buffer's line check and the AXI master's ``read_ready`` back into the banks'
``fill_read_pending`` (-2.83 and -2.82 ns). It crosses the die twice in one cycle and comes up
whenever the buffer lands far from a bank. It did not come up in c3 or c5. c4's placed TNS came
from the DMA port's entry enables behind ``dma_req_valid``, which c5 removed.

Open
----

* The line-read check above. Registering it needs the read request to hold its line while it
  waits, and a check of the write pushed in the same cycle, in the ordering rules that the
  protocol models cover, so it was left for a change of its own.
* A port's gate still takes ``req_valid`` from the pin, through one or gate, because the port
  must load its entry and offer on the handshake edge. Its slack depends on how early the tree
  gives the gate its clock: in c4, whose tree was deeper, ``u_dma_fe.u_clock_gate`` missed by
  1.22 ns at global route. Taking the pin out of the enable needs either a request register on
  the free clock, from which the entry is written a cycle later, or ``req_ready`` low while a
  port sleeps. Both change the port's behaviour at its pins or in its pipeline and go to review
  first.
* The DMA port's input paths to its offer register (``dma_req_wdata`` and ``dma_req_addr`` to
  ``u_dma_fe.issue_wdata`` and ``issue_noncacheable``) miss by 0.05 ns at global route in c5.
* No detailed route, extraction or sign-off run was made on these layouts, so the setup and
  hold figures of sign-off and the README's table are not updated here.
