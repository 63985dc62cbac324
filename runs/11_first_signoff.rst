First whole sign-off run
========================

The sign-off command ran whole (``signoff run signoff/slc.toml --record``, out folder
``full1``) on the layout of run 09: RTL of commit 345f5e9, flow of commit 68838c1, both modes,
the slow, typical and fast corners. It took 42 minutes on ten cores, most of it in the DRC deck. The verdict is
SIGNOFF FAIL.

=============== ======= ============================================================
Check           Verdict Figure or first item
=============== ======= ============================================================
lock, design    pass
size            pass    62,617 synthesized cells of 160,000
bench           pass    hit latency 8, peak 1.000, port 0.500, queue depth 12
coverage        pass    lines 99.6%, branches 98.8%
mutants         pass    26 of 30, control 18 of 20
crossings       pass    ring handshake, held frame and response, both resets
placement, grid pass
macros          pass
corners         pass
parasitics      pass
structure       fail    17 scan outputs with a second driver
antenna         fail    1 net into bank 0's data macro 3, addr1[7], ratio 4583
electrical      fail    60 slew misses at ss, 89 ports without a buffer
slack           fail    setup -1.39 ns at ss (estimate), hold met
routing         fail    2 shorts at the preload table's north-west corner
equiv, rtl      fail    u_bank0.g_data[3].u_data.u_macro/din0[4] differs
gatesim         fail    final netlist: corrected ECC errors without injection
power, ir       error   the workload fails on the final netlist
drc             fail    one m3.7 marker (met3 hole area) at (2027, 1475) um
lvs             fail    the same two shorts as routing
goals           pass    hit latency, peak throughput, port throughput margin
=============== ======= ============================================================

Hold slack is +0.087 ns at the worst corner, the cell area 1.446 mm2 and the signal wire
length 8.44 m. The figures went to ``runs/signoff.csv``.

Lines from the report::

    FAIL  slack  setup/func/ss_100C_1v60: -1.3865 ns (at least 0), u_core3_fe.issue_line[0]$_DFF_P_/Q
          to u_bank0.u_clock_gate.u_cell/GATE; 696 of 70298 endpoints miss, by 157.8 ns in all
    FAIL  equiv  macros: 1 of 761 macro inputs differ from the synthesised netlist:
          u_bank0.g_data[3].u_data.u_macro/din0[4]
    FAIL  gatesim  final/test=workload: BENCH FAIL workload: after the sustained traffic: no corrected
          error without injection: register 00a reads 000001da

Causes and fixes
----------------

Equivalence. The macro input that differs is driven through cells named ``remap*``, which the
router's timing repair wrote when it rebuilt logic cones on the extracted routes. The
corrected ECC errors in the gate-level runs of the final netlist fit a wrong data bit of that
macro: every response was still right, because SEC-DED corrected it. The synthesized netlist
passes every run. The flow now keeps the synthesized logic in every repair (commit 8d0d5eb)
and the next layout will show whether that closes the check. The project's own equivalence job
passed this netlist, so its settings (search of moved registers only, unknowns of the RTL as
free) are weaker than sign-off's, and that is listed as open.

Setup. The worst paths end at clock gates high in the tree: bank 0's gate enable from a port's
issue register (-1.39 ns) and the DMA port's gate enable from ``dma_req_valid`` (-1.07 ns). The
gates' clock pins sit about 1.8 ns into a tree of 5.9 ns, so their enables lose that much of the
cycle. The tree itself is long because the builder balances the gated branches with chains of
single buffers (levels 4 to 11 of the path to ``u_reset_sync``). Next come the request bus into
bank 1's tag address and front registers (-1.04 ns). The fixes belong to the RTL and the clock
plan: gate enables from registers one cycle earlier, and a shorter tree.

Structure. The scan outputs kept the net of their RTL tie beside the chain's net; the stitch now
removes it (commit d2d6d90), not yet through a routed layout.

Open: the antenna net, the slew misses behind antenna buffers at the table, the port buffers and
the two shorts.
