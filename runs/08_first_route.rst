First detailed route
====================

With the write channels at 50 um and the read channels at 110 um (spine 171 um) on the
3.05 x 2.29 mm outline, the trial route at placement fell from 2,931 to 1,745 tracks of
overflow, and the design went through the clock tree, repair, global and detailed route,
fill and GDS.

============ ========= ========= ========= ============ =========
Stage        WNS       TNS       hold      overflow     DRC
============ ========= ========= ========= ============ =========
placement    -2.36     -548.65   +0.08     1,745 trial
repair       -0.43     -33.76    +0.10
global route -0.77     -217.91   +0.07     831
final        0.00      0.00      -0.57                  0
============ ========= ========= ========= ============ =========

Times are in ns at the slow corner for setup and at both corners for hold; the final row is
on extracted parasitics. The detailed router started at 155,856 violations and closed at 0
after about 25 minutes on four threads; the antenna check and the wiring check found
nothing. The clock tree has a latency of 4.8 to 5.2 ns, 20 levels, and a skew of 356 ps.

The hold misses are the open item of this run: 130 endpoints, -11.3 ns in all. Most are
inputs whose first register is clocked late against the tree's mean arrival, to which the
port budgets refer (``core2_req_wdata`` into ``u_core2_fe.entry_wdata``, 37 endpoints, and
``tmr_cycles_left`` into ``u_part.cycles_left``, 24), the rest short register-to-register
paths of the register chain. The repair behind the tree held hold at +0.10 ns on placement
parasitics, so the misses come from the routed clock and wires; the next run repairs on the
extracted routes.

The floorplan check still fails the utilization (39.8% of 3.365 mm2 against 55%) and the
channel rule (up to 106% of the tracks in bank 0's read channel and the spine), which the
routed result shows to be conservative on this outline.
