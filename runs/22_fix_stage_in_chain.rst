The fix stage on the layout of run 19
=====================================

Run 22 takes the fix stage of run 20 (``flow/fix.tcl``) onto the routed layout of run 19
(trial t8, the layout of the whole sign-off ``full2``) and changes it until a partial sign-off
passes slack, antenna, routing and the port buffers. Each trial ran on a copy of t8's build
folder from ``detail_route.odb``: the stage, then fill, the final stage and the GDS, then
``signoff run signoff/slc.toml --only`` with the groups named below, in its own out folder.
Every trial used 4 threads. The SRAM views are typical only, so slack figures are estimates.

Trials
------

``fix8`` is the stage as committed after run 20 (commit 7788126), with port buffers on their
pins. ``fix8b`` puts each port buffer 20 um inside the core. ``fix8c`` also moves every new
buffer out of boxes 60 um round the macros. ``fix8d`` is ``fix8b`` with setup repair
(``repair_timing -setup``, margin 0) after each slew repair, on the same extraction.

=========================== ========== ========== ========== ==========
Figure (sign-off, ss)       fix8       fix8b      fix8c      fix8d
=========================== ========== ========== ========== ==========
antenna pins before         4          4          4          4
antenna pins per round      30, 0, 0   0, 0, 0    0, 0, 0    38, 0, 0
slew misses per round       42 32 19   42 27 11   not kept   42 30 15
(router's extraction)       14         6                     5
cells released per round    372 74     372 44     372 52     372 97
                            24 13      12 6       40 47      29 8
port buffers                247        247        247        247
repair buffers, resized     128, 74    113, 70    185, 75    120, 97
router markers left         0          0          0          0
antenna nets (sign-off)     0          0          0          0
ports without a buffer      0          0          0          0
slew pins over 0.75 ns      15         6          44         7
capacitance pins over       1          0          6          1
setup WNS                   -1.561 ns  -1.133 ns  -1.964 ns  +0.130 ns
setup endpoints missing     88         16         117        0
recovery WNS                -0.427 ns  -0.429 ns  -0.457 ns  met
hold WNS (ff)               +0.082 ns  +0.082 ns  not run    +0.081 ns
routing group               pass       pass       not run    pass
equivalence                 pass       pass       not run    not run
=========================== ========== ========== ========== ==========

Out folders: ``fix8_part`` and ``fix8b_part`` (equiv, slack, electrical, antenna, routing),
``fix8c_part`` (slack, electrical, antenna, routing; routing was not waited for) and
``fix8d_part`` (slack, electrical, antenna, routing). The log of ``fix8c`` was deleted with
its build folder before its slew counts per round were copied.

What the trials showed
----------------------

In ``fix8`` the worst slews and the worst setup path sat on two-pin nets of the stage's own
buffers that were routed far round: ``wire69902`` at (3030, 1806) um to ``load_slew69887`` at
(3027, 1659) um, 147 um apart, got 2,368 um of wire, and the setup path from
``dma_req_wdata[6]`` took 1.73 ns on it. Both cells stand in the 30 um strip between bank 1's
data macros and the core's east edge, among the port pins. With the port buffers 20 um inside
(``fix8b``) the rounds converged faster (44, 12 and 6 cells released after the first round)
and the east edge was clean, but two repair buffers in the 50 um write channel between bank 0's
data macros 0 and 1 had the same fault: ``load_slew69557`` at (451, 1370) um to
``load_slew69869`` at (451, 1490) um got 2,810 um of wire. The channel's tracks are full, so
the incremental global route of the new net goes round the macros.

``fix8c`` tried to keep new buffers out of the channels altogether, 60 um round every macro.
The buffers then stood too far from the nets they were to repair: each round found as many
misses as the one before (52, 40 and 47 cells), and the result was worse on every figure. It
is not kept.

``fix8d`` keeps the buffers where the repair puts them and repairs setup after each slew
repair. The first round resized one cell; in later rounds the repair resized cells on the
paths that a detour had slowed. Sign-off then passed setup and recovery with +0.130 ns, and
the routing, antenna and port checks. Left: two nets of the stage's buffers that detoured in
the last round, which no later check saw (``load_slew69889/A`` 3.40 ns, ``wire70114/X``
2.32 ns and 570 fF against 353 fF), and five pins between 0.751 and 0.767 ns, which the
router's extraction puts just under 0.75 ns.

The fix stage of ``fix8d`` went into the chain to fill (commit 160f368).

Rounds until nothing is left (``fix8e``)
----------------------------------------

``fix8e`` is ``fix8d`` with up to five rounds after the first, ending at the first round whose
antenna check and slew repair find nothing (commit 2dfb615). Its first three rounds equal
those of ``fix8d``, as the runs repeat at a fixed thread count. The fourth round repaired 2
cells, and the fifth found no antenna pin, no router marker and no slew miss on the router's
extraction. Sign-off finds neither of the two detoured nets that ``fix8d`` left over a limit
(``load_slew69889``, ``wire70114``). The stage
took about 21 minutes at 4 threads.

================================ =====================================================
Figure (``fix8e_part``)          Result
================================ =====================================================
cells released per round         372, 97, 29, 8, 2; none in the fifth
equivalence                      pass
setup WNS, ss                    +0.132 ns
hold WNS, ff                     +0.081 ns
recovery                         met
routing group                    pass (0 opens, 0 shorts, 0 router markers)
antenna nets                     0
ports without a buffer           0
capacitance pins over            0
slew pins over 0.75 ns, ss       5: rebuffer561/A 0.767, u_bank1.write_cmd_check[20] D
                                 0.761, antload141/A 0.761,
                                 u_bank0.g_data[1] din0[21] 0.753, antbuf58472/A 0.751
slew at tt and ff                met
================================ =====================================================

The five pins are read under 0.75 ns by the router's extraction with the kit's max rules, on
which the stage repairs, and 0.1 to 2.2% over by sign-off's. This layout went to the third
whole sign-off run (run 23).

Slew margin (``fix8f``, not kept)
---------------------------------

``fix8f`` is ``fix8e`` with 5% of the slew limit in hand in the stage's slew repair, to cover
the five pins above. The slew repair found 50, 25, 17 and 10 misses in rounds 0 to 3, but the
cells released grew from 102 in round 1 to 540 in round 2 and 2,450 (3,998 nets) in round 3,
where the setup repair after the slew repair inserted 1,153 buffers. The run was stopped in
round 3 as it did not converge, and no sign-off ran on it.

Trim stage (run 24)
-------------------

The five pins that sign-off found after ``fix8e`` read 0.69 to 0.73 ns on the router's
extraction with the kit's max rules, 6.5 to 8.8% under sign-off's figures, so a repair to
the limit on that extraction leaves them over at sign-off, and a margin inside the fix stage's
own rounds did not converge (``fix8f``). ``flow/trim.tcl``, a stage of its own between the fix
stage and fill (commit 675e51c), gives the driver of every pin over 90% of the limit on the
router's extraction the kit's next drive strength, legalizes the resized cells with every
other cell locked, reroutes their nets and checks them for antennas. A first try at 97% found
11 pins, of which only one was among sign-off's five. At 90% it found 48 pins, resized 33
drivers (one, a ``bufinv_16``, has no stronger master), rerouted 70 nets with no router marker
and no antenna pin, and left 5 pins over 90%. Run 24 is the whole sign-off of that layout.
