Fourth whole sign-off run
=========================

Run 24 is the whole ``signoff run signoff/slc.toml --record`` (out folder ``full4``) on the
layout that the flow of commit 675e51c makes: the layout of run 23 with the trim stage
(``flow/trim.tcl``, run 22) between the fix stage and fill. The trim stage gave the drivers of
33 of the 48 pins over 90% of the slew limit on the router's extraction the next drive
strength and rerouted 70 nets, with no router marker and no antenna pin. The SRAM views are
typical only, so every slack and power figure is an estimate.

A first start of this run was stopped by the machine's out-of-memory killer after its power
group, while an ECO sign-off, a CI run and a layout trial ran beside it; the run was started
again alone beside the CI run.

The run took 44 minutes, 36 of them for the DRC deck, and ended in **SIGNOFF PASS**: 29
groups passed, and frozen, rebuilt, levels, faults and record do not apply to this level.

==========================  ===========================  ====================================
Figure                      full3 (run 23)               full4 (this run)
==========================  ===========================  ====================================
setup WNS, func at ss       +0.132 ns                    +0.126 ns
hold WNS, ff                +0.081 ns                    +0.081 ns
recovery at ss              +0.244 ns                    +0.243 ns
slew misses                 5 pins at ss                 none at any corner; worst
                                                         0.739 ns at bank 0's data macro 4
                                                         addr1[0]
capacitance misses          0                            0
ports without a buffer      0                            0
antenna nets                0                            0
routing, DRC, LVS           pass                         pass
equiv, rtl, gate-level      pass                         pass
power, workload at tt       312.5 mW                     312.5 mW
IR drop                     0.042%                       0.042%
cell area                   1.447 mm2                    1.447 mm2
==========================  ===========================  ====================================

Lines from the report::

    PASS  slack   setup/func/ss_100C_1v60 0.12645 ns, u_bank1.ecc_events_out[0]$_DFF_PP0_/Q to u_bank0.u_clock_gate.u_cell/GATE
    PASS  slack   recovery/func/ss_100C_1v60 0.24336 ns, u_reset_sync.second_stage$_DFF_PN0_/Q to u_arb.live[43]$_DFFE_PP1P_/SET_B
    PASS  electrical  slew/func/ss_100C_1v60 0 pins over; worst u_bank0.g_data[4].u_data.u_macro/addr1[0] 0.7387 ns (at most 0.75)
    PASS  antenna  0 nets break an antenna rule
    PASS  drc     3 of 3 items passed, 2187 s
    SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A CI run of commit 675e51c on a clean checkout (``.ci/run`` with an empty HOME, 62 minutes)
rebuilt the same final DEF byte for byte and passed. ``runs/signoff.csv`` holds the figures that
this run recorded, and ``runs/slc_routed.png`` is its layout. Not signed off: revision B
(``slc_eco``), whose partial run ``eco_part8`` left one slew pin; its whole sign-off was not run.
The floorplan items and the flow's own two-corner hold report stay in ``signoff/pending``.
