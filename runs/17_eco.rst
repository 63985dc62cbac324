Revision B, the functional ECO
==============================

Revision B drives the D input of ``u_preload.fill_urgent``, which revision A ties to 0, from a
comparator of the remaining preload line count and the registered cycles left. The RTL and bench
changes are the patches in ``eco/``. ``make eco`` applies them to copies under
``build/slc_eco/``, synthesizes the patched RTL whole (for equivalence and sign-off) and its
comparator alone (for the layout), and runs ``flow/eco.tcl`` on ``build/slc/final.odb``. The
revision A layout was built with ``make finish`` from commit 18b6d50, the flow of the main
branch, and the ECO ran on it four times, from the commits of this record.

First try: the cone of the whole synthesis
------------------------------------------

The first script copied the fan-in cone of the flag's D input out of the synthesized revision B
netlist: 39 cells, which compare the count with bits 23:2 of the cycles left in a ripple of 14
levels. Placed beside the flag register and routed globally, that path missed setup::

    Startpoint: u_preload.remaining[1]$_DFF_PP0_
    Endpoint: u_preload.fill_urgent$_DFF_PP0_
       6.42    6.42   clock network delay (propagated)
       1.07    7.49 ^ u_preload.remaining[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
       ...
       0.62   16.09 ^ eco_urgent_0/Y (sky130_fd_sc_hd__nor4b_1)
       5.73   15.73   clock network delay (propagated)
              -0.70   slack (VIOLATED)

The count register sits on the preload engine's gated leaf, 0.7 ns later than the flag
register's, and the whole synthesis saw neither that skew nor the wires to the cycles-left
register, which lies up to 400 um east. The comparator is now a module of its own
(``slc_urgent_compare``) in the patch, synthesized alone against ``eco/urgent_compare.sdc``,
which leaves its gates 1.4 ns. That gives 50 cells in six levels.

Second try: the comparator alone
--------------------------------

The path then met with 4.00 ns to spare at global route and 4.27 ns after the detailed route.
The route left one antenna violation on a changed net, the Q net of ``u_part.cycles_left[21]``
at the scan input of ``cycles_left[22]`` (met1 side-area ratio 862 against 400), which two
diodes cured. The partial sign-off run ``eco_part`` passed design, bench, structure, equiv and
frozen on that layout. Its run ``eco_slack`` (``--only slack,electrical``) found what the
comparator's long inputs cost::

    fail capacitance/func/ss_100C_1v60: 4 pins over; worst rebuffer2073/Y 1019 fF (at most 501.7),
         u_part.cycles_left[12]$_DFF_PP0_/Q 145 fF (at most 115.4)
    u_part.cycles_left[12]$_DFF_PP0_/Q      0.750000    1.871305   -1.121305 (VIOLATED)
    eco_urgent_12/A1                        0.750000    1.876664   -1.126664 (VIOLATED)

Three Q pins of the cycles-left register were over their load limit, and 45 pins of the change
(28 comparator inputs, 17 register pins) over the 0.75 ns slew limit. ``rebuffer2073`` is a
miss of revision A. Each comparator input now comes through a ``buf_4`` placed beside its
register, so the register's Q pin sees a short wire and the buffer drives the long one.

Third try: buffers beside the registers
---------------------------------------

The buffers took the change to 130 nets with new pins. Its route moved the wires of three
revision A nets beside it over the antenna ratio (met3 side area at ``load_slew41873/A``,
``rebuffer60903/A`` and ``u_bank1.out_kind[0]``). The script now gives diodes and a second
route to every net that breaks an antenna rule which it kept in revision A, the change's own
and its neighbours'; one round cured all nine such nets. Both the route and the diode repair
hold every other net under dont_touch, so that neither reaches the 34 nets that revision A
leaves over the ratio.

The partial sign-off run ``eco_final`` on that layout cleared the load misses of the change and
left four slew misses inside the comparator, on two nets driven by its weakest cells::

    eco_urgent_46/B1                        0.750000    0.775900   -0.025900 (VIOLATED)
    eco_urgent_46/A2                        0.750000    0.764715   -0.014715 (VIOLATED)

Fourth try, which is kept
-------------------------

Every comparator cell now takes the kit's next drive strength. The flow's figures come from
``build/slc/reports/final.txt`` and ``build/slc_eco/reports/final.txt``. Both read timing on
global-route parasitics, because extraction refuses either layout for the shorts that revision
A's route leaves (RCX-0577).

=================================== =================== =====================
Figure                              revision A          revision B
=================================== =================== =====================
cells added                                             96: 50 comparator,
                                                        40 buffers, 6 diodes
cells removed                                           1 tie cell
cells moved                                             0
nets with changed pins                                  130
fillers taken out and put back                          1,375, within 50 um of
                                                        the flag register and
                                                        15 um of each input
                                                        register
router markers left                 130                 105
markers of the final DRC check      119                 101
antenna nets                        34                  34, the same nets
wiring faults                       0                   0
new path, setup at global route                         +5.01 ns
new path, setup after the route                         +5.14 ns
setup WNS, TNS at ss                -1.39, -150.60 ns   -1.39, -150.70 ns
hold WNS                            +0.05 ns            +0.05 ns
=================================== =================== =====================

The router mends markers of revision A near the nets that it routes again, so the marker count
fell. The setup misses are those of revision A, and TNS grew by 0.10 ns on paths whose wires the
router moved.

Checks
------

The bench of revision B passed in the partial sign-off run ``eco_bench``
(``signoff run signoff/slc_eco.toml --only design,bench --out build/signoff/eco_bench -j 3``:
design 14 of 14, bench 16 of 16). In its ``preload`` run the read of a written word took longer
with the urgency flag set at 3 of 15 timings and never shorter. Revision A's bench passed
unchanged (``--only design,bench`` on ``signoff/slc.toml``). The case fails on revision A's RTL,
as it must (``-D design=tests/cases/eco_bench_revision_a.json``, out folder
``eco_bench_bad``)::

    FAIL  bench        15 of 16 items passed, 50 s
            fail run/test=preload: BENCH FAIL preload: urgency: no demand write waited behind
            the preload fills while the flag was set

On the kept layout, ``make equivalence-eco`` proved ``build/slc_eco/final.v`` equal to the
patched RTL (exit 0 in 31 s), and the same job on revision A's ``final.v`` ended with exit 2, no
answer, as a changed register does. ``make check-scan-eco`` shifted all 17 chains through the
ECO's netlist, and ``make check-route-eco`` passed with the router markers (101) and setup slack
(-1.39 ns) open as for revision A.

Sign-off ran in part on the kept layout (``signoff run signoff/slc_eco.toml --only
design,bench,frozen,goals,slack,electrical,equiv --out build/signoff/eco_final2 -j 3``) and on
the third layout for the groups that take longest (``eco_final``: structure, antenna and
routing). Revision A's slack was run on its own layout for comparison (``rev_a_slack``).

========== ============ ===================================================================
Check      Verdict      Items
========== ============ ===================================================================
design     pass         14 of 14
bench      pass         16 of 16
equiv      pass         6 of 6, against the whole synthesis of the patched RTL
frozen     pass         7 of 7: cells_added 90, cells_removed 1 (the tie cell, under
                        except), cells_moved 0, cells_resized 0, nets_rerouted 1,000
goals      pass         4 of 4, eco_cells_changed 90 (at most 300)
slack      open         setup -1.65 ns, 750 of 70,300 endpoints (revision A -1.65 ns, 737);
                        hold +0.053 ns (revision A +0.053 ns); the new path +4.96 ns setup,
                        +2.20 ns hold
electrical open         187 slew pins and rebuffer2073's load at ss, 103 ports without a
                        buffer; no pin of the change
structure  pass         7 of 7 (third layout)
antenna    fail         34 nets, those of revision A (third layout)
routing    fail         149 markers, none on a net of the change (third layout)
========== ============ ===================================================================

The estimate note of the slack check applies: paths through the SRAMs rest on their typical
views. The router moved wires of 1,000 nets, and the 19 setup misses of revision A that start
at ``u_preload.fill_urgent`` and end in bank 0's write data grew to 32, worst -0.65 ns against
-0.56 ns. That register's output net is not part of the change, so the router's moves of its
neighbours are the likely cause; a route of the change that holds those wires is not tried.

Not run for revision B: the whole sign-off, the groups coverage, mutants, gatesim, crossings,
power, ir, drc, lvs and the corners, antenna and routing on the kept layout, and the four-state
reset check. Revision A was run through the slack group alone on its layout, so its other
figures above are the flow's own. The misses that revision B carries from revision A stand in
``signoff/pending`` under ``slc_eco``.

The ECO on the layout of run 19
-------------------------------

After the second whole sign-off run, ``make eco`` ran on the routed layout of run 19 (trial
t8), with the tie cell of the flag left in place and unloaded (commit 0dfca11), and
``signoff run signoff/slc_eco.toml`` checked it in part (out folder ``eco_part3``). The ECO
added 90 cells (50 comparator cells and 40 input buffers), moved none, rerouted the 130 nets
whose pins changed, and left no router marker.

========== ============ ===================================================================
Check      Verdict      Items
========== ============ ===================================================================
design     pass         14 of 14
bench      pass         16 of 16
structure  pass         7 of 7, the unloaded tie cell included
equiv      pass         6 of 6, against the whole synthesis of the patched RTL
frozen     pass         6 of 6, no exception
goals      pass         4 of 4, eco_cells_changed 90 (at most 300)
slack      pass         45 of 45, setup +0.117 ns, hold +0.075 ns (estimate)
routing    pass         6 of 6
antenna    fail         the 4 nets of revision A
electrical fail         170 slew pins at ss (67 of revision A, the rest comparator inputs),
                        27 input buffers over their load limit, 247 ports without a buffer
========== ============ ===================================================================

On this layout the input registers lie about 1 mm from the flag register, beside which the
comparator is placed, so the input buffers drive 1 mm wires to several comparator inputs each.
A trial with buf_12 input buffers (out folder ``eco_part2``) cleared the load misses but left
199 slew pins, worst 3.87 ns at a comparator input, and is not kept. Placing the comparator
beside its input registers, with repeaters on its one output net to the flag, is the next
step. Not run for revision B on this layout: the whole sign-off, coverage, mutants, gatesim,
crossings, power, IR drop, DRC, LVS and the corners.

The comparator at its inputs (commit acd1ff8)
---------------------------------------------

``flow/eco.tcl`` now places the comparator at the centre of its 40 input registers (about
(1714, 330) um on the layout of run 19, where the ``remaining`` registers lie near x = 1510 um
and the ``cycles_left`` registers near x = 1850 um) and drives the flag register, 911 um away,
through a buffer beside the comparator and three repeaters on the line between. The line
crosses bank 0's tag macro and the preload table, so each repeater takes the site of the
nearest filler that is wide enough for it. The runs on the same layout, each with
``signoff run signoff/slc_eco.toml`` in part:

================ ========================================= ===================================
Out folder       ECO                                       Electrical at ss (slew pins over)
================ ========================================= ===================================
``eco_part4``    repeaters on the straight line             71: the 68 of revision A but
                                                            two, a repeater at 1.195 ns, the
                                                            flag's D pin, ``rebuffer33454/Y``
                                                            at 0.7503 ns
``eco_part5``    repeaters on the nearest wide fillers     70: the repeater beyond the table
                                                            (1.172 ns, its input wire routed
                                                            to 1,031 um), its driver, and
                                                            ``rebuffer33454/Y``
``eco_part6``    the same, with a buf_16 on a stage of      68: exactly the pins of revision A
                 over 300 um
================ ========================================= ===================================

In ``eco_part4`` the legalizer moved repeaters that fell on a macro by up to 600 um, which
is why they now take filler sites. The ECO adds 94 cells (50 comparator cells, 40 input
buffers and 4 output buffers), leaves no router marker and no new antenna net, and no
capacitance pin is over its limit any more. In ``eco_part4`` design, structure, equivalence,
frozen, slack (setup +0.137 ns, hold +0.083 ns, estimate) and routing passed; ``eco_part5``
and ``eco_part6`` ran the electrical group alone. ``rebuffer33454`` is a cell of revision A on
a 1,653 um net whose slew sits at the limit; the ECO's reroute left it 0.3 ps over in two of
the three runs.
