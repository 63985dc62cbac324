Placement repair in the flow, and the closing stage
===================================================

Trial t12 puts the setup repair of run 25 into every build (commit 1372a1c): the placement is
repaired at the ideal clock on the legal placement, with the buffers already in kept. Its
placement and routes are those of t11, figure for figure: placed worst slack +0.328 ns (TNS 0,
against -1.879 ns and -112.58 ns before the repair), no route marker, the fix stage in two
rounds with 33 port buffers, five resized cells and four diodes, and the trim stage with 22
drivers resized. The trim stage now routes the nets of its markers anew within its first
route, so it needed no antenna round.

Sign-off's slack and electrical checks on the trim stage's layout (the first probe) found the
two misses of run 25 again::

    fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer66225/A 0.7761 ns (at most 0.75)
    fail setup/func/ss_100C_1v60: -0.13578 ns (at least 0), dma_req_valid to u_dma_fe.u_clock_gate.u_cell/GATE

A new closing stage (``flow/close.tcl``) repairs on the parasitics that sign-off extracts
itself: the build runs the two checks on a view folder that holds the layout's DEF, and the
stage reads ``parasitics/ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef`` from that run. On the
trim stage's layout the router's timer then read the enable path at -0.202 ns, 0.066 ns below
sign-off.

The DMA port's clock gate enable
--------------------------------

No setup repair mended the enable path. Sizes were at their largest, and the repair took its
buffers back as not worth their area, also with area priced lower and with rebuilt logic
allowed (``tools/README.rst``, "Closing stage"). The router's report of the path on sign-off's
parasitics::

   7.65    7.65   clock network delay (propagated)
   5.00   12.65 v input external delay
   0.15   12.92 ^ rebuffer1217/Y (sky130_fd_sc_hd__clkinv_16)
   0.12   13.04 v rebuffer41061/Y (sky130_fd_sc_hd__inv_16)
   0.71   13.75 v u_dma_fe.u_clock_gate._02_/X (sky130_fd_sc_hd__or2_4)
   4.26   14.26   clock network delay (propagated)
  -0.30   13.96   clock uncertainty
  -0.41   13.55   library setup time
          -0.20   slack (VIOLATED)

The first inverter stands at the east pin, the second 234 um west of it, and the OR 800 um
further on.

The gate sits high in the clock tree, so its enable is timed against a clock 3.4 ns ahead of
the mean arrival from which the port budget counts, and the OR, placed near the ``awake``
register that is its other input, stood 190 um below the gate. On placement estimates,
moving the OR beside its gate gained 0.166 ns, and an OR rebuilt as a NAND with one inverted
input (``nand2b``, ``A_N`` from ``awake``, ``B`` from the inverter's input, one stage less)
beside the gate gained 0.531 ns. The closing stage makes that change for every clock gate whose
enable OR takes an input from an inverter; on this layout only the DMA port's gate had one.
Sign-off's equivalence check passes the rebuilt enable.

Rounds
------

Each try ran the closing stage on the trim stage's layout and then sign-off's slack and
electrical checks on the result.

======================  =============================  ========================================
Try                     Closing stage                  Sign-off, slack and electrical
======================  =============================  ========================================
one round (t12_part)    enable rebuilt, slew repair    setup -0.127 ns (``u_bank1.back_valid`` to
                        at 5% margin, setup at         ``u_wtb.check_busy[0]``); 5 slew pins,
                        0.05 ns; 61 cells, router's    worst rebuffer66225/A 0.801 ns; equiv and
                        view +0.040 ns                 antenna pass
two rounds (t12_part2)  the same, then a second round  slew pass; setup -0.046 ns
                        on sign-off's parasitics of    (``u_core0_fe.issue_valid`` to
                        the first; router's view of    ``u_bank1.tag0_addr[3]``)
                        the second +0.035 ns
kept: three rounds      setup margin 0.1 ns, drivers   after round 1: setup -0.134 ns, 3 slew
                        of pins over 90% of the slew   pins; after round 2: slack and
                        limit resized before           electrical pass, setup +0.024 ns, hold
                        buffering at 10% margin; a     +0.128 ns; round 3 kept the layout
                        round whose probe passes
                        keeps the layout
======================  =============================  ========================================

Two things made one round fall short. The slew buffers that ``repair_design`` put in stood by
the estimate of each wire, and the router took their nets round the crowded bottom row at about
twice that length: ``net78029`` joins cells 312 um apart and was routed at 700 um, and the
original ``net66002`` at 1,327 um for 790 um. And each round's resized cells have their nets
routed again, which lost 0.08 ns on the worst path of the second try. A round on sign-off's
parasitics of the round before sees both, and the 0.1 ns margin covers the second.

The kept stage's first round resized 111 cells and put in three buffers (113 cells, 262 nets
routed anew); the router went through up to 48 markers and ended with none, in 14 minutes. The
second round changed 76 cells in under two minutes. Each probe took about six minutes on four
threads. The flow's final report on its own extraction reads setup met and hold at -0.31 ns
with both corners loaded, at ``core0_req_valid`` into ``u_core0_fe.awake``, the two-corner
reading of the pending row ``flow.hold_slack``; sign-off's hold, one corner at a time, is
+0.128 ns.

The floorplan check
-------------------

The placement repair drives scan inputs through inverter pairs, which the chain walk of
``scripts/check_floorplan.tcl`` did not pass, so that 16 of the 17 chains read as broken on
t12. The walk now passes inverters and fails a chain with an odd count of them. The check also
times the placement at ss with the ideal clock against -0.5 ns (``placed_timing``). On t12 it
reads +0.328 ns; on the placement of the flow before this change it failed::

    FAIL placed_timing          worst setup slack -1.879 ns at ss 1.60 V 100 C (at least -0.500)

``tests/cases/bad_floorplan.tcl`` now also cuts chain 3 at its port and puts one inverter into
chain 5, and the check failed both::

    FAIL scan_chains            chain 3 breaks after 0 flops; chain 5 inverted before u_core0_fe.entry_line\[210\]$_DFFE_PP_; ...

Not run in this record: the whole sign-off and the ECO of revision B on this layout, which runs
29 and 30 record.
