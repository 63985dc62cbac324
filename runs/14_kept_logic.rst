Repairs that keep the synthesized logic
=======================================

Run 14 is the flow at full size from a clean checkout of commit 47552e3, as CI runs it: every
repair keeps the synthesized logic (no remap of logic cones), the scan stitch removes the
scan outputs' tie nets, and the detailed route runs once more after the repair on extracted
routes. The CI run passed (4 passed, 0 failed) in 42 minutes. Sign-off then checked its final
layout in part (out folders ``snap3`` and ``snap3_power``).

====================== =================== ====================
Figure                 run 09 (full1)      run 14
====================== =================== ====================
equiv (macro input)    fails at 1 of 761   passes
structure              17 scan_out drivers passes
setup WNS at ss        -1.39 ns, 696 ends  -1.14 ns, 1,083 ends
hold WNS               +0.087 ns           +0.048 ns
slew misses at ss      60                  54
ports without a buffer 89                  134
antenna nets           1                   1,477
router markers         2                   27
utilization (placed)   39.8%               40.3%
gate-level runs        fail on final       pass
power, workload        not measured        313 mW (estimate)
IR drop                not measured        0.05% (estimate)
====================== =================== ====================

The power figure takes the SRAMs at what their Liberty and the limits' 8 mW per macro state,
and the drop is fed over every met5 pin shape of the block, so both are estimates; the drop
of the chip's own supply network comes on top of it.

Keeping the logic closed the equivalence miss, so the router's remap was its cause. The
second detailed route after the repair left more markers, and the antenna count rose from
one to 1,477 nets: the repair's rerouting rounds run no antenna repair after that last route.
That step goes back out, or gets its own antenna repair, in the next run.

The worst setup path is the same kind as in run 09: the enable of bank 0's clock gate, now
from the DMA port's issue register. Setup on global-route parasitics in the flow's own report
was -0.92 ns, since extraction refuses a layout with shorts.
