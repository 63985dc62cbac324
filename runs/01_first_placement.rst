First placement of the full RTL
===============================

The first synthesis of the whole RTL (53,000 cells, 19,651 registers, 13 macros) was placed on
the plan's floorplan: 2.84 x 2.13 mm, data and tag macros rotated in two rows of six columns,
20 um edge channels, 40 um column channels, a 131 um spine, a 200 um middle channel. Scan
flops were swapped in after the floorplan and stitched after the first global placement.

Results
-------

=============================== ==========
Figure                          Value
=============================== ==========
WNS, slow corner, ideal clocks  -1.47 ns
TNS                             -552.41 ns
worst hold                      +0.07 ns
cells (no taps)                 1.080 mm2
utilization (plan's definition) 44.2 %
trial route over capacity       25 % of the die
=============================== ==========

The worst paths (``report_failing_paths``), by cause:

=========================================== ======= ====== =============================================
Path                                        Slack   Gates  Cause
=========================================== ======= ====== =============================================
``dma_rsp_ready`` to ``u_dma_fe.rsp_data``  -1.47   7      RTL: the response handshake input selects the
                                                           128-bit next response after a 5 ns budget
``u_bank0.back_line`` to the fill, invalid  -1.29   14-21  RTL: compare result to the bookkeeping
and victim registers                                       registers in one cycle
``u_bank0.captured`` to ``u_coreN_fe``      -0.77   16     RTL and placement: ECC correction and the
``entry_done``                                             response crossbar in one cycle, 3 mm of wire
``u_coreN_fe.issue_valid`` to               -0.71   23     RTL: grant, crossbar and bank request in one
``u_bankN.front_mask``                                     cycle across the die
=========================================== ======= ====== =============================================

The floorplan check counted the wires that cross the middle of each macro row and assigned
each to the channel nearest its pins: 1,159 wires on 1,166 vertical tracks in the bottom row
and 1,166 on 1,044 in the top row, against the plan's 70%. Every inner channel was between
84 and 185%.

Decision
--------

The channels of the plan are too narrow for this RTL's traffic across the rows. The next runs
tried to cut that traffic by placing the units in their strips, and then widened the outline.
