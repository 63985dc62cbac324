The project's own checks on a routed layout
===========================================

Run 15 is the first run of the idle power check, the clock tree check, the scan shift check
and the hand-off views on a routed layout of ``slc``. The layout is a trial route of the flow,
whose netlist was synthesized from the RTL of commit 7051172, before the kept preload flag
register of commit fbaaa0b. Its stages up to the detailed route match this branch's scripts
except detailed placement, whose stamp differs, so plain ``make finish`` would have placed and
routed the block again. Fill and the final stage were therefore run here with
``make -o build/slc/detail_route.odb finish``, and every check below with the same ``-o``. The
figures below are those of the checks as of commit c2ff5d4, whose last runs repeated them.

The final stage's own report of this layout reads as follows.

=============================  =========================================
Figure                         Run 15
=============================  =========================================
wiring faults                  0
antenna violations             0
router markers                 0
parasitics                     extracted
setup WNS, slow corner         no negative slack
hold WNS                       -0.44 ns, 5 paths, worst ``tmr_cycles_left[5]`` into ``u_part.cycles_left[5]``
=============================  =========================================

Idle power
----------

``make check-idle-power`` runs the testbench's ``workload`` and ``idle`` tests (seed 1) on
``build/slc/final.v`` with the kit's cell models and no timing, each test twice. The first run
is the whole test and must end in ``BENCH PASS``. It gives the window: the idle test prints
``idle_start_ns`` and ``idle_end_ns``, and the workload's window is its sustained traffic,
while the bench's timer ticks by itself (``timer_auto`` high). The second run dumps the
design from the start of that window and ends at its end, so each VCD spans its window alone.
The router then reads each VCD onto the final database (every one of 380,413 pins annotated),
extracts the routes with the kit's typical rules and reports power at ``tt_025C_1v80``, which
is the corner that sign-off takes when the limits name none under ``[power]``.

=====================  ======================  ======================
Group (mW)             workload, 8,084 cycles  idle, 2,956 cycles
=====================  ======================  ======================
sequential             115.410                 5.617
combinational          25.382                  0.146
clock                  61.729                  5.283
standard cells         202.518                 11.046
macros (estimate)      63.132                  0.206
=====================  ======================  ======================

::

    PASS idle standard-cell power 11.046 mW is 5.5% of the workload's 202.518 mW (limit 15%)

The windows were 38,745 to 119,585 ns and 11,195 to 40,755 ns. In the idle window the nine
clock gates stay closed, and what remains is the ungated flops of the arbiter, the partition
unit and the ring bridge, and the tree up to the gates. The netlist of
``tests/cases/open_clock_gates.py``, with every gate's enable tied high, failed the check::

    FAIL idle standard-cell power 185.483 mW is 86.1% of the workload's 215.547 mW (limit 15%)

Clock tree
----------

``make check-clock-tree`` times the final database at one corner a session, on the kit's
``max`` rules at the slow corner and its ``min`` rules at the fast one. A pin's latency is
midway between its early and late arrival. Both clocks have a tree at both corners. The figures
are in ns, and the macro figures are estimates, because the SRAMs have a typical view only.

==========  ======  ======================  =====  =====  =====  =====
Clock       Corner  Sinks                   Min    Mean   Max    Skew
==========  ======  ======================  =====  =====  =====  =====
clk         slow    24,713 registers        5.141  5.350  5.702  0.561
clk         slow    26 macro clock pins     5.230  5.503  5.682  0.451
clk         fast    24,713 registers        1.832  1.929  2.026  0.194
clk         fast    26 macro clock pins     1.846  1.957  2.024  0.178
ring_clk    slow    97 registers            2.129  2.243  2.250  0.121
ring_clk    fast    97 registers            0.767  0.819  0.830  0.063
==========  ======  ======================  =====  =====  =====  =====

The nine clock gates see the clock at 2.23 to 3.40 ns at the slow corner (bank 0 earliest,
the preload engine latest) and 0.80 to 1.21 ns at the fast one. The register skew of clk at
the slow corner, 0.561 ns, is above the 0.4 ns bound that the tree builder is given. No limit
of the specification applies to it.

On the database of ``tests/cases/drop_ring_clock_tree.tcl``, which hangs the 97 ring_clk
sinks on the port net, the check failed at both corners::

    FAIL clock ring_clk at slow: 97 of its sinks hang on the port net with no tree

A database that does not exist left no report, and the target failed on that as well.

Scan shift
----------

``make check-scan`` passed on ``build/slc/final.v`` without a change to the script. The 16
clk chains hold 1,544 or 1,545 flops (nine of 1,545 and seven of 1,544, the 24,713 clk
registers) and the ring_clk chain 97. Each chain showed the random bits of its scan input at
its scan output exactly its length later, 64 or 65 bits compared on a clk chain and 1,512 on
the ring chain. With the first chain listed one flop longer
(``tests/cases/lengthen_scan_chain.py``) the check failed::

    WRONG chain clk_0: scan_in[0] to scan_out[0], length 1546, 64 bits compared, 29 wrong from cycle 1547
    FAIL 1 of 17 scan chains did not shift as listed

Hand-off views
--------------

``make handoff`` wrote ``build/slc/handoff/`` from the final database, and its check found
every view present and of its kind.

================  ===================  ==============
View              File                 Size
================  ===================  ==============
layout            ``slc.gds``          221 MB
abstract          ``slc.lef``          20.5 MB
netlist           ``slc.v``            31.4 MB
constraints       ``slc.sdc``          0.7 MB
timing, slow      ``slc_slow.lib``     3.6 MB
timing, fast      ``slc_fast.lib``     4.2 MB
parasitics, slow  ``slc_slow.spef``    267 MB
parasitics, fast  ``slc_fast.spef``    247 MB
================  ===================  ==============

The SDC is the functional mode as it applies to the built tree, written back from the
timer. The timing models are made from a copy of it without its 637 ``set_driving_cell``
lines, which would put the slow driver's delay into every arc. Both models leave out the
path exceptions that use ``-through`` or ``-to``, so they can be tighter than the block. A
copy of the folder with an empty LEF (``tests/cases/empty_handoff_lef.py``) failed the check.

What was not checked
--------------------

The gate-level runs have no timing, so glitches are not counted in either power figure. The
power and clock figures come from this trial layout only, and the testbench of this branch
ran against a netlist of older RTL. The hand-off views were checked for presence and kind, and
no top level has read them yet. Sign-off was not run on this layout.
