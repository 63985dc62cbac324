Third whole sign-off run
========================

Run 23 is the whole ``signoff run signoff/slc.toml --record`` (out folder ``full3``) on the
layout that the flow of commit 2dfb615 makes: the placement, tree and routes of run 19 (trial
t8, RTL of commit 3004e82), then the fix stage with up to five rounds (run 22, ``fix8e``), fill,
the final stage and the GDS. The later RTL commits change comments and line wrapping only,
and synthesis gives the same netlist byte for byte. The SRAM views are typical only, so every
slack and power figure is an estimate. The run took 44 minutes, 43 of them for the DRC deck,
and ended in SIGNOFF OPEN: 28 groups passed and one is open on its pending row.

==========================  ===========================  ====================================
Figure                      full2 (run 19)               full3 (this run)
==========================  ===========================  ====================================
setup WNS, func at ss       +0.135 ns                    +0.132 ns
hold WNS, ff                +0.083 ns                    +0.081 ns
recovery at ss              +1.72 ns                     +0.244 ns
slew misses at ss           68 pins                      5 pins, 0.751 to 0.767 ns
slew at tt and ff           misses                       met
capacitance misses          0                            0
ports without a buffer      247                          0
antenna nets                4                            0
routing (opens, shorts)     0, 0                         0, 0; 0 router markers
DRC (KLayout deck)          clean                        clean (236 rules; density not checked)
LVS                         clean                        clean
equiv                       25,114 registers, 927        25,114 registers, 927 outputs equal
                            outputs equal
gate-level runs             pass                         pass (24 items)
power, workload at tt       312.4 mW                     312.5 mW
IR drop                     0.042% VDD, 0.035% VSS       0.042% VDD, 0.035% VSS
cell area                   1.444 mm2                    1.447 mm2
placed cells                                             99,841
==========================  ===========================  ====================================

Lines from the report::

    PASS  slack   setup/func/ss_100C_1v60 0.13165 ns, u_bank1.ecc_events_out[0]$_DFF_PP0_/Q to u_bank0.u_clock_gate.u_cell/GATE
    PASS  slack   recovery/func/ss_100C_1v60 0.24441 ns, u_reset_sync.second_stage$_DFF_PN0_/Q to u_arb.live[43]$_DFFE_PP1P_/SET_B
    PASS  antenna 0 nets break an antenna rule
    OPEN  electrical  slew/func/ss_100C_1v60: 5 pins over; worst rebuffer561/A 0.7665 ns (at most 0.75), u_bank1.write_cmd_check[20]$_DFFE_PP_/D 0.7608 ns (at most 0.75)
    PASS  drc     3 of 3 items passed, 2606 s
    PASS  lvs     11 of 11 items passed
    SIGNOFF OPEN slc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The five slew pins are ``rebuffer561/A`` (0.767 ns), ``u_bank1.write_cmd_check[20]`` D
(0.761), ``antload141/A`` (0.761), ``u_bank0.g_data[1].u_data.u_macro/din0[21]`` (0.753) and
``antbuf58472/A`` (0.751). The router's extraction with the kit's max rules, on which the fix
stage repairs, reads them at 0.69 to 0.73 ns, 6.5 to 8.8% lower than sign-off.

The floorplan items (utilization 40.4% against 55%, channels over the 70% rule) and the flow's
own two-corner hold report (-0.14 ns, where sign-off finds +0.081 ns) stay in
``signoff/pending`` as before. ``runs/signoff.csv`` holds the figures that this run recorded.
