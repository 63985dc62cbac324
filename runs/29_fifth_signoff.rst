Fifth whole sign-off run
========================

Run 29 is the whole ``signoff run signoff/slc.toml --record`` (out folder ``full5``) on the
layout of trial t12 (run 28): the flow with the setup repair on the legal placement in every
build and the closing stage in three rounds between the trim stage and fill. The RTL is the
frozen RTL of run 24. The SRAM views are typical only, so every slack and power figure is an
estimate.

The run took 38 minutes, beside a CI run of the same flow; the DRC deck took all of them and
the other groups ran beside it. It ended in **SIGNOFF PASS**: 28 groups passed, and frozen, rebuilt, levels, faults
and record do not apply to this level. The run's folder lay outside the project's usual place,
so its lock group had nothing to compare and reads N/A; ``signoff run signoff/slc.toml --only
lock`` in the project's checkout compared the limits afterwards and passed.

==========================  ===========================  ====================================
Figure                      full4 (run 24)               full5 (this run)
==========================  ===========================  ====================================
placed worst slack          -1.879 ns                    +0.328 ns
setup WNS, func at ss       +0.126 ns                    +0.024 ns
hold WNS, ff                +0.081 ns                    +0.128 ns
recovery at ss              +0.243 ns                    +0.690 ns
removal at ff               not read                     +0.159 ns
slew misses                 none; worst 0.739 ns         none; worst 0.595 ns at bank 1's
                                                         data macro 2 addr1[8]
ports without a buffer      0                            0
antenna nets                0                            0
routing, DRC, LVS           pass                         pass
equiv, rtl, gate-level      pass                         pass
power, workload at tt       312.5 mW                     313.7 mW
IR drop                     0.042%                       0.050%
cell area                   1.447 mm2                    1.461 mm2
wire length                 8.657 m                      8.712 m
==========================  ===========================  ====================================

Lines from the report::

    PASS  slack   setup/func/ss_100C_1v60 0.02365 ns (at least 0), u_core0_fe.issue_valid$_DFF_PN0_/Q to u_bank1.tag0_addr[3]$_DFFE_PP_/D
    PASS  slack   hold/func/ff_n40C_1v95 0.12775 ns (at least 0), u_core1_fe.entry_noncacheable[5]$_DFFE_PP_/Q to u_core1_fe.entry_noncacheable[8]$_DFFE_PP_/SCD
    PASS  equiv   927 of 927 outputs proved equal to the synthesised netlist
    PASS  drc     3 of 3 items passed, 2281 s
    SIGNOFF PASS slc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup now holds 24 ps, against 126 ps on the layout of run 24. The worst path runs from core 0's
front end to bank 1's tag address through long wires between inverters of 16 drive. The
closing stage's second round left it at +0.081 ns on sign-off's parasitics, before the nets of
its resized cells were routed again. The project's own checks ran on the same layout afterwards, with the results that
``README.md`` lists. A CI run of commit f6c51e7 on a clean checkout (``.ci/run`` with an empty
HOME, 104 minutes) passed and rebuilt the same final DEF byte for byte; its closing rounds
read the same figures. ``runs/slc_routed.png`` is this run's layout.
