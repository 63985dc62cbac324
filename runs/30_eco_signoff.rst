Second whole sign-off of revision B
===================================

Run 30 is the whole ``signoff run signoff/slc_eco.toml --record`` (out folder ``eco_full2``) on
revision B as ``make eco`` makes it from the layout of run 29 (``full5``). The RTL and bench
patches in ``eco/`` are those of run 27. The SRAM views are typical only, so every slack and
power figure is an estimate.

The first ECO on this layout stopped at its first check::

    eco: the D input of u_preload.fill_urgent$_DFF_PP0_ is not driven by a tie cell of its own

Revision A's antenna repair had put a diode (``ANTENNA_122``) on the net from the tie cell to the
urgency flag's D input, which the ECO takes over, so that the net held three pins. The diode
protected that input alone. The ECO now disconnects it with the input and leaves it placed, as
it leaves the tie cell, so the frozen placement keeps every cell of revision A. The ECO then
added the comparator, its input buffers and four output repeaters over 913 um (94 cells),
rerouted 134 nets with no router marker, and left no pin within 10% of the slew limit on the
390 nets that it checked.

The run took 36 minutes, the DRC deck's 35 among them, and ended in **SIGNOFF PASS**: 29 groups
passed, and rebuilt, levels, faults and record do not apply. Its folder lay outside the
project's usual place, so its lock group read N/A; the lock was compared from the project's
checkout afterwards.

==========================  ===========================  ====================================
Figure                      eco_full1 (run 27)           eco_full2 (this run)
==========================  ===========================  ====================================
revision A layout           full4 (run 24)               full5 (run 29)
setup WNS, func at ss       +0.125 ns                    +0.025 ns
hold WNS, ff                +0.081 ns                    +0.128 ns
slew pins over 0.75 ns      none; worst 0.739 ns         none; worst 0.595 ns
cells added, moved          94, 0                        94, 0
frozen, equiv, rtl          pass                         pass
bench, gate-level runs      pass                         pass
routing, DRC, LVS           pass                         pass
power, workload at tt       312.5 mW                     313.7 mW
IR drop                     0.042%                       0.050%
==========================  ===========================  ====================================

Lines from the report::

    PASS  slack   setup/func/ss_100C_1v60 0.024738 ns (at least 0), u_core0_fe.issue_valid$_DFF_PN0_/Q to u_bank1.tag0_addr[3]$_DFFE_PP_/D
    PASS  frozen       6 of 6 items passed, 570 s
    PASS  drc          3 of 3 items passed, 2122 s
    SIGNOFF PASS slc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The project's own checks of revision B ran on the same layout afterwards: ``make
check-route-eco`` passed (no unrouted net, no router marker, worst setup slack 0.00 ns and hold
+0.11 ns on the router's extraction), ``make check-scan-eco`` shifted through all 17 chains, and
``make equivalence-eco`` proved the routed netlist equivalent to the patched RTL (exit 0 after
14 s).
