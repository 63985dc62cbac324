Repair on extracted routes
==========================

Run 08 closed the route but left 130 hold misses on extracted parasitics. This run adds
the router's own repair on extracted routes after the detailed route (``repair_routed_timing``
with the flow's hold margin of 0.1 ns), on the newer RTL (63,635 cells).

============ ========= ========= ========= ========== =====
Stage        WNS       TNS       hold      overflow   DRC
============ ========= ========= ========= ========== =====
placement    -2.78     -1258.70  +0.09
repair       -0.14     -0.14     +0.10
global route -1.39               +0.03     3,213
detail route -1.18     -171.27   +0.10                25
final        -0.92     -112.06   +0.05                2
============ ========= ========= ========= ========== =====

The repair rounds closed hold at every endpoint (from -0.57 ns in run 08 to +0.10 ns), as
the log of its fifth round shows::

    [INFO RCX-0911] Round 5 kept: setup slack -1.176, total -171.270, hold slack 0.101

The detailed route itself ended at 841 violations after five rounds, and the repair rounds
brought that to 25, then the last route to 2 shorts on met1 and met2 at the north-west
corner of the preload table, where the table's and the tag's control pins meet the channel
beside them. Extraction refuses a layout with shorts (RCX-0577), so the final timing rests on
the global routes. The whole flow took 43 minutes on four threads.

Setup on this RTL misses by about 1 ns on routed wires. The paths are those of run 01's
table, now led by the read capture registers of bank 1 through SEC-DED correction and the
response crossbar into the port front ends (17 to 19 gate levels, 2.3 to 4.9 mm of wire for
0.3 to 0.9 mm of distance), which the RTL owner has been given with their causes.
