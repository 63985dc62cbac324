First whole sign-off of revision B
==================================

Run 27 is the whole ``signoff run signoff/slc_eco.toml --record`` (out folder ``eco_full1``) on
revision B as the ECO of commit 70e5763 makes it from the layout of run 24 (sign-off run
``full4``): the comparator, its input buffers and four output repeaters (94 cells), and the
slew step of run 26, which routed ``net47020`` of revision A again alone. The bench and its
reset check are those of commit 70e5763, before the ring driver's change of commit 31d9f5f.
The SRAM views are typical only, so every slack and power figure is an estimate.

The run took 35 minutes, 34 of them for the DRC deck, and ended in **SIGNOFF PASS**: 30
groups passed, and rebuilt, levels, faults and record do not apply.

==========================  ===========================  ====================================
Figure                      eco_part8 (run 24)           eco_full1 (this run)
==========================  ===========================  ====================================
setup WNS, func at ss       +0.126 ns                    +0.125 ns
hold WNS, ff                +0.081 ns                    +0.081 ns
slew pins over 0.75 ns      1 (0.776 ns)                 none; worst 0.739 ns at bank 0's
                                                         data macro 4 addr1[0]
cells added, moved          94, 0                        94, 0
cells removed, resized      0, 0                         0, 0
frozen, equiv, rtl          pass                         pass
bench, gate-level runs      not run                      pass
routing, DRC, LVS           routing pass                 pass
power, workload at tt       not run                      312.5 mW
IR drop                     not run                      0.042%
==========================  ===========================  ====================================

Lines from the report::

    PASS  slack   setup/func/ss_100C_1v60 0.125 ns (at least 0), u_bank1.ecc_events_out[0]$_DFF_PP0_/Q to u_bank0.u_clock_gate.u_cell/GATE
    PASS  electrical  slew/func/ss_100C_1v60 0 pins over; worst u_bank0.g_data[4].u_data.u_macro/addr1[0] 0.7387 ns (at most 0.75)
    PASS  frozen       6 of 6 items passed, 521 s
    PASS  drc          3 of 3 items passed, 2069 s
    SIGNOFF PASS slc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` now holds the figures of this run under ``slc_eco`` beside those of
``full4`` under ``slc``. The project's own checks of revision B ran on the same layout
afterwards: ``make check-route-eco`` passed (no unrouted net, no router marker, worst setup
slack 0.00 ns and hold +0.07 ns on the router's extraction), ``make check-scan-eco`` shifted
through all 17 chains, and ``make equivalence-eco`` proved the routed netlist equivalent to the
patched RTL (exit 0 after 14 s).
