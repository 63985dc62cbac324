=================================
Barbacena-SLC integration notes
=================================

Barbacena-SLC is delivered as one hard block, ``slc``, in two revisions that share one outline, one pin list and one
LEF, and is planned in two speed grades on the same layout of each revision: 100 MHz (levels ``slc`` and
``slc_eco``) and 105 MHz (levels ``slc_fast`` and ``slc_fast_eco``). Release 1.2 is signed off at 100 MHz only; on
its layout 33 endpoints miss 9.5 ns by up to 0.055 ns, so the 105 MHz grade is not yet available. Revision A is the frozen design. Revision B (level ``slc_eco``) changes only the priority of preload fills at
the banks' write ports late in a window, and needs the system integrator's approval before it is used, because it
can delay the running partition's late writes. The ports and registers are specified in the interface document
(Barbacena-SLC interface). These notes cover what the SoC must provide and what it gets.

Clocks
======

``clk`` runs at 100 MHz in ``func`` (10 ns), or at 105 MHz (9.5 ns) in the faster grade, and ``ring_clk`` at 25 MHz,
asynchronous to it. The block has no other clock
and no clock output. The only crossing between the two is inside the register ring bridge, so the SoC needs no
relation between the clocks. In ``shift`` both clocks run at 25 MHz from the tester, with ``scan_en`` and
``scan_mode`` at 1. In ``func`` both must be held at 0.

The tree's root is at the ``clk`` pin on the west edge, at half the block's height. The block's Liberty views carry
its clock insertion delay, so the SoC's clock tree balances against the ``clk`` pin. In run 44 the mean insertion
delay of ``clk`` was 4.724 ns at ss and 1.727 ns at ff, with 0.451 ns and 0.167 ns of skew, and that of ``ring_clk``
2.632 ns and 0.978 ns. The port budgets below count from the mean clock arrival at the block's flops, so they hold for a
SoC whose flops at these ports are clocked at about the same time as the block's.

Clock gates
===========

Each port front end, each bank with its macros, the preload engine with the table, and the AXI master with the
write-through buffer have a clock gate (``sky130_fd_sc_hd__sdlclkp``) high in the ``clk`` tree. A unit's gate is
shut while it has nothing to do and opens in the cycle of the work that wakes it, so gating adds no latency at the
ports. A port's gate opens from its ``req_valid`` pin in the same cycle, and the SoC needs to do nothing for it beyond the
port budget below. That path, from the pin to the gate's enable against the gate's early clock, is the ports'
tightest input path. With ``req_valid`` at its budget, every port's gate enable had over +1.0 ns of slack at ss at
100 MHz (budget 4.0 ns for the cores, 5.0 ns for the DMA port) on sign-off's extraction of run 44's layout. At the
105 MHz budgets (3.8 and 4.75 ns) core 1 had +0.896 ns, the DMA port +0.875 ns and the others over +1.0 ns.
A SoC that delivers ``req_valid`` later than its budget by more than that breaks the gate's setup.
About 1,400 flops stay on the free clock (the arbiter's budgets and counters, the partition unit with the timer's
registers, and the ring bridge's core side), so ``clk`` must run in every window, idle ones too. The ports' and
the banks' gates are open while ``rst_n`` is asserted, and in ``shift`` the gates' test enable holds every gate
open. With the clock running and
no traffic for a window, the standard cells take 6.5% of their full-load power (12.2 of 185.7 mW at tt, an
estimate, ``make check-idle-power`` on the layout of run 44, with the spare flops clocked); revision B's figure,
from its own netlist, is in the run 44 record.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low. They may be asserted and released at any time, because both are
synchronized inside, and each may be pulsed alone. Note the following.

* ``rst_n`` is also the reset of the AXI link, as AMBA requires of both ends. The memory controller's port must be
  reset with it and must drop the block's outstanding transactions.
* After ``rst_n`` is released the block sweeps its tags, and every ``req_ready`` stays low until the sweep ends,
  about 515 cycles after the release. Masters only need to follow the handshake.
* Until the first ``tmr_tick`` after ``rst_n``, no partition runs. Budgets are not enforced and nothing is
  allocated, so the timer should give a tick soon after reset.
* A frame on the ring that is cut by ``ring_rst_n`` gets no response, and a write in it may or may not have been
  done. The ring master should read the register back before it sends the frame again.

Port timing
===========

The block meets these budgets at the slow corner (ss, 1.60 V, 100 C), with 0.3 ns setup uncertainty and 5% derate,
and holds at the fast corner with 50 ps. Input figures are the time after the clock edge at which the SoC delivers
the input at the block pin, and output figures are the time that the SoC takes from the block pin to its own
register. Every ``clk`` budget is the same share of the period at both grades. Every minimum is 0 ns, so inputs may
change right after the edge.

============================================  ================  ================  ================================================
Interface                                     100 MHz in/out    105 MHz in/out    Clock
============================================  ================  ================  ================================================
Core ports (``core0_`` to ``core3_``)         4.0 / 4.5 ns      3.8 / 4.275 ns    ``clk``
DMA (``dma_``)                                5.0 / 5.0 ns      4.75 / 4.75 ns    ``clk``
AXI4 master (``axi_``)                        5.5 / 5.5 ns      5.225 / 5.225 ns  ``clk``, for a memory controller across the die
Timer (``tmr_``)                              5.0 ns in         4.75 ns in        ``clk``
Register ring (``ring_in_``, ``ring_out_``)   16 / 16 ns        16 / 16 ns        ``ring_clk``, 40 ns
Every port in ``shift``                       16 / 16 ns        16 / 16 ns        both clocks at 40 ns
============================================  ================  ================  ================================================

Budgets are checked with every input driven by ``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF. The
AXI outputs come straight from flops or are constant. The response outputs of a request port come from two
response slots through a 2:1 select, whose select is a flop too.

Pins
====

The block is 2864 x 2148 um (6.15 mm2). Its pins are on its edges as follows, with coordinates in um from the
lower left corner. The hand-off LEF holds each pin's exact shape.

=====================================  ======  ==============================  ==============
Pins                                   Edge    Span                            Layer
=====================================  ======  ==============================  ==============
``core0_`` to ``core3_``               north   x 41 to 2119, core 0 at west    met2
``axi_``                               south   x 1753 to 2151                  met2 and met4
``dma_``                               east    y 1842 to 2108                  met3
``tmr_``                               east    y 1718 to 1829                  met3
``ring_``, ``ring_clk``, scan data     west    y 1844 to 2106                  met3
``clk``, ``rst_n``, scan controls      west    y 921 to 948                    met3
``VDD``, ``VSS``                       top     met5 straps across the block    met5
=====================================  ======  ==============================  ==============

The AXI pins alternate between met2 and met4, so the SoC's wires to the memory controller can leave on both
layers. Each core port sits over its front end's part of the north edge.

Timer
=====

``tmr_tick`` is a one-cycle pulse at each window boundary. With the tick the timer presents the partition that
starts (``tmr_next_part``), then changes ``tmr_next_part`` to the following one within one cycle and holds it for the
rest of the window. ``tmr_cycles_left`` counts the cycles left in the window. The block registers all three once
before use.

AXI use
=======

The block is an AXI4 master with 128-bit data and a 4-bit ID. It sends single beats of one aligned 16-byte line
only, never bursts, narrow transfers, exclusive or locked accesses. Reads carry one ID per outstanding fill, and the
memory controller may return reads of different IDs in any order. Writes come from an 8-entry write-through buffer,
in order. Cacheable accesses carry ``axi_cache`` 4'b0011 and non-cacheable ones 4'b0000. Every ``resp`` other than
OKAY is an error. A failed read is reported to its requester, and a failed posted write is counted in
AXI_WRITE_ERRORS.

The write channel waits on reads in two cases, which the memory controller's latency sets. A write of a line
whose line read has not returned stays in the buffer, with the writes behind it, until that read's data is back.
A port sends its write to the buffer only once every older read of the same port has its data, so a write that
follows a miss of its own port enters the buffer, and reaches memory, one memory latency later than it would
behind a hit. The memory controller sees no read of a line
while a write of that line waits for its response.

Register ring
=============

The ring is a byte-wide valid/ready link on ``ring_clk``, one 7-byte request frame and one 5-byte response frame at
a time. Software sets the block up in this order after power-up:

1. write every preload list that can be walked (PRELOAD_TABLE, 64 entries per partition, each list ended by an
   entry with run length 0), because the table has no reset,
2. write WAY_MASK for each partition, with masks that do not overlap,
3. write BUDGET_PERIOD and the budgets, keeping each bank's six budgets for a partition within half of the
   period,
4. write REGION_BASE when the cacheable region is not at 0, and poll STATUS bit 0 until the sweep is done,
5. start the timer.

PRELOAD_MARGIN shows how many cycles were left in the window when the next partition's preload finished, which
is the margin that software watches. A frame waits, and is served later, while ``rst_n`` is asserted or the tag
sweep after it runs. Frames are served during a region change.

Scan
====

Scan is muxed-D, in 17 chains stitched by location: 16 on ``clk`` of 1,563 or 1,564 flops each, ``scan_in[15:0]``
to ``scan_out[15:0]``, and one of 97 flops on ``ring_clk``, ``scan_in[16]`` to ``scan_out[16]``. No chain inverts.
In ``shift`` the tester holds ``scan_en`` and ``scan_mode`` at 1 and runs both clocks at 25 MHz. Then every clock
gate is open and both reset synchronizers pass their raw reset, so the tester controls the resets at the pins.
In ``func`` both controls must be 0, and the scan outputs are then of no use. The SDC of ``shift`` in the hand-off
gives 16 ns to every scan port. ``make check-scan`` shifts a pattern through every chain of the final netlist.

Power
=====

The block has one supply and one ground net, ``VDD`` and ``VSS``, which feed the standard cells and the 13 macros
(``vccd1`` and ``vssd1`` on the macros). Their pins are the horizontal met5 straps of each net across the whole
block (43 pin shapes a net, as sign-off counts them), and the SoC's grid must join every strap. The grid uses met4
straps over the logic and met5 straps over the whole core, and signals use met1 to met4 only.

Static IR drop inside the block is at most 3% of the supply on each rail, with every macro taken at 8 mW and the
standard cells at the power of the workload run. That is 54 mV at 1.80 V, measured from the block's pins. The drop
of the SoC grid up to those pins adds to it, so the SoC must budget its own share on top. For example, if the SoC
allows 5% at the cells, its grid must keep the drop to the block's pins within 2%. In run 36 the block's own drop
was 0.103% on its worst rail, fed over every met5 strap (an estimate, since the macros' power is the 8 mW
assumed).

Idle standard-cell power, with the clock running and no traffic for a window, is at most 15% of full load. The
figure is measured by the project's power script on the testbench's idle run.

Revisions
=========

Revision A is the frozen design and can be used as it is. Revision B is a functional change: late in a window it
ranks the next partition's preload fills above the running partition's demand writes at the banks' write ports.
A late write of the running partition can then wait behind the fills, so the system integrator must approve
revision B against the partitions' timing analysis before it is used. Both revisions have the same outline, pins,
LEF and port budgets.

Revision B changes metal only (runs 40 and 44). On the layout of release 1.2 it uses 91 of revision A's 440 spare
cells, adds, removes, moves and resizes no cell, and reroutes 153 nets on met1 to met3. The two revisions share
every base layer and the via3, met4, via4 and met5 masks, and differ in li1, mcon, met1, via, met2, via2 and met3.
Revision A's base can therefore be taped out before the approval, and revision B needs only those seven masks. The
other 349 spares stay in both revisions for later fixes; the specification lists their types and places (section
"Spare cells").

Hand-off
========

``make handoff`` builds the views of each revision from a clean checkout, revision A in ``build/slc/handoff/`` and
revision B in ``build/slc_eco/handoff/``, and ``check_handoff`` then reads every view of both.

=====================  ==============================  ==========================================================
View                   File                            Contents
=====================  ==============================  ==========================================================
layout                 ``slc.gds``                     the routed block with the macros and cells merged
abstract               ``slc.lef``                     outline, pins and obstructions
netlist                ``slc.v``                       the final netlist with scan and the clock tree
constraints            ``slc_func.sdc``,               each mode's SDC as it applies to the built tree:
                       ``slc_func_fast.sdc``,          ``func`` at 100 MHz and at 105 MHz, and ``shift`` for
                       ``slc_shift.sdc``               both grades
timing models          ``slc_slow.lib``,               Liberty at ss 1.60 V 100 C and at ff 1.95 V -40 C, each
                       ``slc_fast.lib``                written in a session with that corner alone
parasitics             ``slc_slow.spef``,              extraction with the kit's maximum and minimum rules
                       ``slc_fast.spef``
=====================  ==============================  ==========================================================

The timing models are written from the functional SDC without its driving cells, so that no driver's delay is
counted into the arcs. The sign-off results of both revisions at the same limits are in the run records, and
``doc/closure.rst`` gives the closure notes of each. Every figure that rests on the macros' typical-only views is
an estimate.
