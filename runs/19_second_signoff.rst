Second whole sign-off run
=========================

Run 19 is the whole ``signoff run signoff/slc.toml --record`` (out folder ``full2``) on trial
layout t8: the RTL of run 16 (commit 3004e82) with the flow of commit fb8ee4b, merged as commit
9fd1a5c, from synthesis to GDS at 4 threads. The later RTL commits a6532ea and 0b7f33f change
comments and line wrapping only. The SRAM views are typical only, so every slack and power figure
here is an estimate. The run took 46 minutes and ended in SIGNOFF FAIL with 23 groups passed.

Setup, hold, routing, DRC and LVS pass for the first time. Three groups failed only on pending
rows that no longer fail, which the pending list has since dropped.

==========================  ================================  ====================================
Figure                      full1 (run 11, run 09's layout)   full2 (this run, t8)
==========================  ================================  ====================================
setup WNS, func at ss       -1.39 ns                          +0.135 ns
hold WNS, ff                +0.087 ns                         +0.083 ns
recovery at ss              met                               +1.72 ns
slew misses at ss           60 pins                           68 pins
capacitance misses          3                                 0
ports without a buffer      89                                247
antenna nets                1                                 4
routing (opens, shorts)     2 shorts                          0, 0
DRC (KLayout deck)          one m3.7 marker                   clean
LVS                         two shorts                        clean
equiv                       fails at one macro input          25,114 registers and 927 outputs equal
gate-level runs             fail on the final netlist         pass (workload, idle, both resets)
power, workload at tt       not measured                      312.4 mW
IR drop                     not measured                      0.042% on VDD, 0.035% on VSS
synthesized cells           63,635                            60,922
==========================  ================================  ====================================

Lines from the report::

    PASS  slack   setup/func/ss_100C_1v60 0.13549 ns, u_core1_fe.issue_write to u_bank0.tag0_addr[6]
    PASS  slack   hold/func/ff_n40C_1v95 0.083376 ns, u_core3_fe.issue_wdata[33] to u_bank1.write_cmd_data[115]/SCD
    FAIL  electrical  slew/func/ss_100C_1v60: 68 pins over; worst u_bank0.g_data[0].u_data.u_macro/din0[24] 2.895 ns
    FAIL  electrical  port_buffers: 247 ports meet logic with no buffer or pad between
    OPEN  antenna  4 nets break an antenna rule: net4786 on met4 at u_bank0.g_data[3].u_data.u_macro/din0[22] (ratio 11118.67, at most 400.00)
    SIGNOFF FAIL slc (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical; open: antenna

The worst slews sit on nets into bank 0's data macros and on the router's antenna repeaters
(``antload*``). The router's repair on extracted routes kept its second round (setup +0.08 ns
on its own extraction, 72 pins at or over their limits), and undid the later rounds that fixed
most of those pins, because each cost about 0.7 ns of setup. The four antenna nets are on met4
into bank 0's data macro 3; the router's own check of the same database finds none of them, so
they need a check that sees them and a repair after the route. The ports without a buffer are
mostly the response data outputs behind a port's slot select, which buffering at placement made
hard to route (run 18). These three stay open in the pending list.

The floorplan check of the placed t8 reads 40.4% utilization (1.359 mm2 of cells on 3.365 mm2)
and channels up to 115% of their tracks, both listed. The flow's own final report loads both
corners in one session and reads hold at -0.14 ns on an input port and on scan data pins, which
sign-off, one corner at a time, finds met.
