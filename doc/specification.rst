===========================
Barbacena-SLC specification
===========================

Barbacena-SLC is the system cache of a quad-core flight-control SoC. Four cores and a DMA engine share 16 KiB of
8-way, write-through cache with 16-byte lines, held in two set-interleaved banks on sky130 (sky130_fd_sc_hd) at
100 MHz. Flight software runs in fixed windows, one partition per window, and every partition owns a locked way
group. While a window runs, a preload engine fills the next partition's group from a table of line runs, and the
running partition keeps the bandwidth that its budgets guarantee.

The block is one flat level, ``slc``, with the top module ``slc``. The functional ECO is built as a second level,
``slc_eco``, from the routed ``slc`` database. Both revisions ship. What software and the SoC see at the ports and
registers is specified in the interface document (Barbacena-SLC interface). This document describes how the block
works inside and how it is laid out.

Organization
============

============================  =====================================================================================
Item                          Value
============================  =====================================================================================
Capacity                      16 KiB, 1024 lines of 16 bytes, 128 sets of 8 ways
Banks                         2, selected by address bit 4, 64 sets each
Cacheable region              64 MiB, where address bits 31:26 equal REGION_BASE
Tag                           address bits 25:11 (15 bits) and a valid bit, 16 bits per way
Partitions                    4, each with an 8-bit way mask (WAY_MASK)
Write policy                  write-through, no allocation on a write miss
Core write                    one full 32-bit word, so no read-modify-write
DMA write                     one full aligned 128-bit line
Queue depth                   ``QUEUE_DEPTH`` in ``slc_pkg``, 8 as built, 2 to 12 accepted
Write-through buffer          8 entries (``WTB_DEPTH``)
Fill entries                  4 per bank, 2 of them reserved for demand misses
============================  =====================================================================================

A byte address splits as follows.

=========  ====================================================
Bits       Use
=========  ====================================================
31:26      region, compared with REGION_BASE
25:11      tag
10:5       set within the bank
4          bank
3:2        word within the line
1:0        ignored
=========  ====================================================

Each bank keeps its data in five 512x32 macros (``sky130_sram_2kbyte_1rw1r_32x512_8``). Row ``{set, way}`` holds one
line. Data macros 0 to 3 hold words 0 to 3, and macro 4 holds the check bits (see `ECC`_). Port 1 (read only) serves
lookups. Port 0 (read and write) is the bank's write port for demand writes and line fills. Each bank's tags sit in
one 256x32 macro (``sky130_sram_1kbyte_1rw1r_32x256_8``), where word ``{set, w}`` holds ways 2w (bits 15:0) and
2w+1 (bits 31:16). A lookup reads words 0 and 1 on the two ports in its first cycle and words 2 and 3 in its second,
so a bank starts at most one lookup every other cycle and the two banks together peak at one line per cycle. A tag
write (fill, invalidation, sweep) uses tag port 0 and takes one lookup slot. The thirteenth macro, also 256x32, holds
the preload table. The register ring reaches it on port 0 and the preload engine reads it on port 1.

Every macro sits behind a wrapper (``slc_sram_512x32``, ``slc_sram_256x32``), as do the clock gates
(``slc_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp``) and the synchronizers (``slc_sync``, ``slc_reset_sync``). The
macros give read data after the falling edge of the read cycle, so every macro output is registered directly beside
its pins, with at most a 2:1 select in front of the register. ECC and compare run in the following cycle.

Units
=====

====================================  ====================  ==========================================================
Instance                              Module                Job
====================================  ====================  ==========================================================
``u_core0_fe`` .. ``u_core3_fe``      ``slc_port``          handshakes, request and response queues, region decode,
                                                            replay, ordering holds, port clock gate
``u_dma_fe``                          ``slc_port``          the same for the DMA port, with 128-bit write data
``u_arb``                             ``slc_arbiter``       one lookup slot per cycle over both banks, budget charge
                                                            on the grant edge, booked slots, BUDGET registers
``u_xbar``                            ``slc_xbar``          5-by-2 request crossbar and 2-by-5 response crossbar
``u_bank0``, ``u_bank1``              ``slc_bank``          tag lookup, compare, data read and write, ECC, fill
                                                            entries, pending-update table, write port selector
``u_preload``                         ``slc_preload``       table macro, list walk, preload lookups and fills,
                                                            remaining line count, margin register
``u_axi``                             ``slc_axi_master``    AXI4 read and write channels, one read ID per fill
``u_wtb``                             ``slc_write_buffer``  write-through buffer, strictly in order to AXI
``u_ring``                            ``slc_ring_bridge``   ring framing on ``ring_clk``, crossing, chain master
``u_part``                            ``slc_partition``     timer registers, running partition, budget period, ID,
                                                            REGION_BASE, STATUS, BUDGET_PERIOD, WAY_MASK
====================================  ====================  ==========================================================

Hit pipeline
============

Latency is counted from the rising edge at which the request handshake completes (edge 0) to the rising edge at
which ``rsp_valid`` is first sampled high. A hit takes 8 cycles against the limit of 9. The spare cycle is kept
for timing closure, and the certified worst-case timing model of the SoC assumes the limit, so no change may add a
cycle beyond it.

=====  ===================================================================================================
Cycle  Work
=====  ===================================================================================================
0      The request is at the head of its queue. The arbiter grants it and charges the budget on edge 1.
       The set address passes the request crossbar and both tag ports capture words 0 and 1 at edge 1.
1      Ways 0 to 3 arrive after the falling edge and are registered at edge 2. Both tag ports capture
       words 2 and 3.
2      Ways 0 to 3 are compared. Ways 4 to 7 are registered at edge 3.
3      Ways 4 to 7 are compared and the pending-update table and fill entries are checked. The way is
       chosen and ``{set, way}`` is driven into port 1 of the five data macros, which capture it at edge 4.
4      The 160 data bits arrive after the falling edge and are registered beside the macros at edge 5.
5      SEC-DED check and correction of the four words.
6      Response crossbar into the port's response queue.
7      ``rsp_valid`` is high at the port and is sampled at edge 8.
=====  ===================================================================================================

The partition sampled at the grant travels with the request, and compare and allocation use that partition's way
mask, so a request granted in the cycle before a tick still belongs to the old window. A read whose compare finds a
hit but also a pending-update row or a matching fill entry is answered with a replay at cycle 3. The port keeps the
request at the head of its queue and asks again, and the second grant is charged like the first.

The testbench figure ``hit_latency_cycles`` measures this latency on an uncontended hit.

Arbitration and budgets
=======================

The clients are the four core ports (0 to 3), the DMA port (4) and the preload engine (5). The arbiter starts at
most one lookup per cycle over both banks, a bank takes at most one every other cycle, and a port is granted at most
once every two cycles. One request bus and one response bus therefore serve both banks, and two ports streaming to
different banks reach one line per cycle.

A slot is one bank's turn to start a lookup. Every slot is charged to exactly one client on the edge that grants it.
Some slots are booked by the arbiter itself ahead of any client request:

* a fill's tag write, in the slot after the miss's compare, charged to the missing port or the preload engine,
* an invalidation, in the slot after the writer's compare, charged to the writer (one slot for each tag word
  written),
* and one response-crossbar cycle for every response that comes from memory (a slot of its bank without a
  lookup), charged to the requester, so returned data never waits for a stream of hits.

The cost of each access in slots of its bank is then as follows.

=========================================================  =====
Access                                                     Slots
=========================================================  =====
Hit, or a write with no copy to invalidate                 1
Replay                                                     1 more for each replay
Core write with a copy to invalidate in another group      1 + one per tag word invalidated
Read miss that installs (lookup, tag write, response)      3
Read miss without install (DMA, or partition unknown)      2
Non-cacheable read (lookup slot, response)                 2
=========================================================  =====

Each client has a budget in slots per budget period for each bank and each partition (BUDGET[c][b][p]). The live
counter of a client and bank reloads from the running partition's budget at every period boundary and at every
tick, and the period counter restarts at the tick. A client whose counter is above zero is in budget. In-budget
clients are served round-robin ahead of clients that have run out, which get only slots that nobody in budget
wants. Until the first tick after reset no budget is enforced and every client counts as in budget.

A bank offers BUDGET_PERIOD / 2 slots in a period, so the guarantee holds when, for every bank and every partition,
the budgets of the six clients sum to at most half of BUDGET_PERIOD. Software must keep to that rule. Booked slots
count inside the budgets, so a client that misses spends its own slots and never another client's.

As an example, take BUDGET_PERIOD = 1000, so each bank has 500 slots a period. Partition 0 gives the four cores 110
slots each in bank 0, the DMA port 30 and the preload engine 30, which sums to 500. If every read of core 0 misses,
each miss costs 3 slots and core 0 is served 36 misses in the period (108 slots) before it runs out, while cores 1 to
3 still get their 110 slots each. Had the tag writes and response cycles gone uncharged, core 0 would have taken 330
slots of bank 0 and left the other cores short. With all traffic striding onto bank 0 and none onto bank 1, each
client still gets exactly its bank 0 budget, because budgets are kept per bank.

Misses and fills
================

A core read that misses allocates in its partition's way group, and a DMA read never allocates. The victim is the
next way of the group after a per-set round-robin pointer, skipping ways that are in the pending-update table and,
for a preload fill, ways marked by the current preload. Each bank has four fill entries, two of them kept for
demand misses, so the preload engine never holds more than two. An entry holds the set, the victim way, the tag, the
requester, a do-not-install flag and one line of fill data.

A fill runs as follows.

1. At compare, the miss takes a fill entry and enters the victim row in the pending-update table.
2. In the booked slot after the compare, the tag port writes the new tag, valid, into the victim row. The row stays
   in the pending-update table, so any hit on it is replayed until the data is in.
3. The bank sends a line read to the AXI master (one read ID per fill entry). The read waits while a write-through
   buffer entry for the same line waits for its write response.
4. The returned line is written through data port 0, at the priority given below, with its check bits.
5. The response goes to the requester in its booked response cycle, and the row leaves the pending-update table.
6. The fill entry is freed only when every lookup that read the old tag has passed cycle 3.

When RRESP is not OKAY the line is not installed, the victim row is invalidated in a booked slot, and the requester
gets ``rsp_error`` = 1.

Bank write port
---------------

Data port 0 of a bank takes one line or word write per cycle. In revision A the order is demand fills, then demand
writes, then preload fills, and a preload fill takes the port only when no demand write is pending. Revision B adds
one rule, described in `Revision B`_.

Pending-update table and ordering
=================================

Each bank keeps a pending-update table of rows whose contents are decided but not yet written: fill victims, demand
writes waiting for port 0, and invalidations waiting for a slot. Every lookup checks it at cycle 3. The rules are
these.

* A read that hits a row in the table, or whose line matches a fill entry, is replayed.
* A write is never replayed. A core write updates the copy in its own group, invalidates every other matching way,
  and enters the write-through buffer in the cycle after its compare. A DMA write invalidates every matching way.
* A write that matches a fill entry sets its do-not-install flag and enters the write-through buffer in order. The
  fill then answers its own requester with the line from memory, without installing it. If the fill's tag write has
  already been done, the write also books the invalidation of the victim row, and the row stays in the table until
  that invalidation is done, so the row never holds the new tag over old data.
* A port does not issue a write while an older read of the same line from that port still waits for its data,
  because AXI does not order a read against a later write.
* A read from memory (a miss, a preload fetch or a non-cacheable read) waits while any write-through buffer entry
  for its line is waiting for its write response.
* A port with a non-cacheable request outstanding issues nothing else, and issues one only when nothing else from it
  is outstanding.
* Every request, write included, gets one response, in the port's request order.

With these rules a port's writes reach memory in the order issued, and a read after a write of the same address
from the same port returns the written word. The outcomes at the ports are listed in the interface document
(Barbacena-SLC interface, section "Requests that meet").

These rules are a protocol among the ports, the fill entries, the pending-update table, the write-through buffer and
AXI, so they are model-checked in Murphi (``make model``) before the bank's miss logic is written. One model covers
the messages and one the bank pipeline cycle by cycle with its tables. Their sizes, state counts, run times and any
counterexamples are recorded in section `Protocol models`_ as they are run, and each counterexample becomes a
testbench case.

Preload engine
==============

The table macro holds 256 words, 64 for each partition (partition p at words 64p to 64p+63). An entry gives a run
length in lines in bits 29:22 (0 ends the list) and a start line in bits 21:0 (address bits 25:4 inside the cacheable
region). Lines of a run are consecutive, so a run may cross from bank 0 to bank 1 and back.

Two cycles after a tick, when ``tmr_next_part`` is known, the engine walks that partition's list twice. The first
pass sums the run lengths into the remaining line count (PRELOAD_LEFT). The second pass issues one lookup per line,
compared against the next partition's group. A hit marks the row, and a miss fetches the line into a victim of that
group, which is marked when it is installed. Marked rows are left out of victim choice until the next tick, so the
engine never evicts a line that it has just found or loaded. The remaining count falls by one for each line found,
for each preload fill entry that the bank frees (installed, cancelled by a demand write, or ended by an error
response) and for each line skipped because every way of the group is marked. A lost line is so never left in the
count, which would otherwise keep the revision B priority on for the rest of the window. When the list is done and
its fills have finished, the engine records the registered cycles left in PRELOAD_MARGIN with bit 31 set.

At a tick before the list is done, the engine stops issuing, lets its outstanding fills finish, clears PRELOAD_MARGIN
bit 31 and starts on the new list. During a region change it pauses and its current list is abandoned.

A preload lookup is charged to client 5 in the bank of the line, and so are its tag writes. A line that another
group also holds is fetched again into the target group. The two copies stay coherent because every write
invalidates the copies outside the writer's group.

Write-through buffer and AXI
============================

The write-through buffer holds 8 entries of one line address, 128 bits of data and 16 strobes each. It issues them
strictly in order, one AW and one W beat per entry. A core write has the strobes of its word, and a DMA write all 16.
A posted (cacheable) write is answered as soon as it is accepted into the buffer. A non-cacheable write is answered
when its BRESP arrives. When the buffer is full, a write waits to be accepted, and its response waits with it.

All AXI transactions are single beats of 16 bytes (len 0, size 3'b100, burst INCR) at line-aligned addresses. AXI
reads use one ID per fill entry, so up to 8 reads are outstanding and they may return in any order. Writes leave the
buffer in order. ``axi_cache`` is 4'b0011 for cacheable accesses and 4'b0000 for non-cacheable
ones, and ``axi_prot`` is 3'b000. Every AXI output comes straight from a flop.

ECC
===

Each 32-bit data word has a Hsiao SEC-DED (39,32) code with 7 check bits. The check bits of word i are held in byte
lane i of data macro 4, bits 8i+6 to 8i, and bit 8i+7 is written 0 and ignored. A word write therefore writes data
macro i with a full mask and macro 4 with mask bit i, and a line write writes all five macros. The 160-bit row holds
156 used bits.

At cycle 5 each of the four words is checked. A single-bit error is corrected in flight and counted in
ECC_CORRECTED, and the stored row is left as it is. A double-bit error is counted in ECC_UNCORRECTED, the way is
invalidated in a booked slot, and the access is handled as a miss, because memory holds a good copy of every line.
Writing 1 or 2 to ECC_INJECT makes the next line or word write into either bank's data macros store data bit 0, or
bits 0 and 1, of its first word inverted. The register clears itself when it has been used.

Region change
=============

A write of REGION_BASE closes every port (``req_ready`` low), pauses the preload engine and drains every accepted
request and every fill. Responses may still wait in the response queues. The new base is then taken and all tags are
swept invalid, 256 words per bank at one tag write per slot, which takes about 512 cycles. The ports then reopen.
STATUS bit 0 is 1 from the write to the reopening. A fill in flight at the write is finished and answered before the
base changes, and the sweep then removes its line, so nothing fetched for the old region survives.

Clocks, resets and modes
========================

============  ============================  ==============================================
Clock         Period                        Domain
============  ============================  ==============================================
``clk``       10 ns (func), 40 ns (shift)   everything except the ring framing
``ring_clk``  40 ns                         ring framing and its half of the crossing
============  ============================  ==============================================

The two clocks are asynchronous. The only crossing is the register ring's four-phase handshake, which carries held
data with two-flop synchronized request and acknowledge (see the interface document, section "Register ring").

Each domain has an asynchronous active-low reset (``rst_n``, ``ring_rst_n``), asserted asynchronously and released
through ``slc_reset_sync`` after two ``clk`` or ``ring_clk`` edges. A reset of one domain alone does the following.

``rst_n``
   Every queue, fill, write-through buffer entry and AXI transaction is dropped without a response, and every clk
   register returns to its reset value. ``rst_n`` is also the reset of the AXI link, so the memory side must reset
   with it. After release the tags are swept invalid, and no port takes a transfer until the sweep ends. The
   preload table keeps its contents. Until the first tick, the running partition is unknown: reads hit in any way
   and never allocate, budgets are not enforced and the preload engine is idle. The ring framing is not touched,
   and a frame in flight is served after the sweep.

``ring_rst_n``
   The ring framing state is dropped and ``ring_in_ready`` stays low until the synchronized release. The held frame
   payload and the core domain are unchanged. The ring side raises no new request until the synchronized
   acknowledge is low, so a frame that the core side had already taken is performed once and never repeated.

There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift``, both are 1, both clocks run at
25 MHz, every clock gate is forced open and the reset synchronizers are bypassed.

Clock gating and the idle budget
================================

Idle standard-cell power, with the clock running and no traffic or preload work for a whole window, must be at most
15% of full load. The clock gates therefore sit high in the ``clk`` tree, one for each of the following: each port
front end, each bank (with the clock pins of its six macros), the preload engine (with the table macro), and the AXI
master with the write-through buffer. A port's gate opens from ``req_valid`` in the same cycle, or while the port
has queue or response work, so gating adds no latency.

The ungated part is the arbiter with its budget registers and live counters, the crossbar, the partition unit with
its timer registers and period counter, the ring bridge, and the gate enables. In an idle window the timer registers
and the period counter still toggle every cycle. The gated units hold by far most of the flops (a core port's two
queues hold 8 entries of about 65 and 130 bits), so by our estimate the ungated flops are roughly a tenth of the
total, which leaves room under the 15% figure for the clock tree's root. The figure is measured by the project's
power script on the testbench's ``idle`` run and reported in the results table below.

Scan
====

Scan is muxed-D. There are 16 chains on ``clk`` and one on ``ring_clk``, with the ports ``scan_en``, ``scan_mode``,
``scan_in[16:0]`` and ``scan_out[16:0]`` declared in the RTL. The RTL drives ``scan_out`` with 0. The flow swaps the
flops after the floorplan and stitches the chains by location after the first global placement, balancing the 16
``clk`` chains and ending none on the first stage of a synchronizer. Chains run at 25 MHz in ``shift`` with every
port budget at 16 ns.

Floorplan
=========

Macro sizes
-----------

From the LEFs, a data macro is 683.1 x 416.54 um and a tag or table macro 479.78 x 397.5 um. The ten data macros
take 2.845 mm2 and the three small ones 0.572 mm2, so the macros take 3.418 mm2 in all, above the 3.1 mm2 first
estimate. Both LEFs allow R90, so the data and tag macros are placed in the R90 family, which makes a data macro
416.54 um wide and 683.1 um tall.

After the rotation the pins of a data macro fall on its edges as follows (in the R90 orientation itself).

===============================  ===================================================  ==============
Edge                             Pins                                                 Wires used
===============================  ===================================================  ==============
read edge (west)                 ``dout1[31:0]``, ``addr1[1:0]``, ``clk1``            35
write edge (east)                ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``,     40
                                 ``addr1[8:7]``
read port control edge (north)   ``addr1[6:2]``, ``csb1``                             6
write port control edge (south)  ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``         10
===============================  ===================================================  ==============

Port 0 read data of a data macro is not used. The tag macro uses both ports' read data, so its write edge carries 74
wires, its read edge 34 and its two control edges 4 and 9. Note that port 1's address bits fall on three edges and port 0's on
two, so every macro needs wires on both sides of its column. All signal pins are on met3 and met4, and the met4 pins on the
vertical edges are reached from met3.

Arrangement
-----------

The ten data macros and the two tag macros stand in two rows of six columns. Bank 0 takes the west three columns
and bank 1 the east three, mirrored. Orientations alternate along each row so that two neighbours' read edges face
one channel and their write edges the next. Read edges face the die edges and the channels between columns 1 and 2
and between columns 3 and 4. Write edges face the other two column channels and the spine. The read port's control
edge faces the middle channel in both rows, because the lookup address at cycle 3 is the tighter path, so the top
row uses R270 and MYR90 and the bottom row R90 and MXR90.

====================  =====================================================================================
Region                Contents
====================  =====================================================================================
North strip           core front ends 0 to 3 from west to east under their pins, the DMA front end at the east
                      end, arbiter and crossbar in the middle
Top and bottom rows   bank 0 in the west three columns, bank 1 in the east three, each bank's tag macro in the
                      bottom row beside the spine
Vertical channels     read capture registers beside the read edges, write data registers beside the write edges,
                      and the north-south buses
Middle channel        each bank's compare, ECC, fill entries, pending-update table and write port logic, and the
                      ``clk`` trunk
South strip           AXI master, write-through buffer, preload engine, ring bridge at the west end, and the table
                      macro below bank 0's tag macro
====================  =====================================================================================

The tag macro is 203.3 um shorter than a data macro, so it is placed against the middle channel and the room below
it joins the south strip. The table macro, rotated, stands below it with a 25 um gap and a 20 um channel to the core
edge, so the bottom of the bottom row sits at 20 + 2 x 479.78 + 25 - 683.1 = 321.5 um above the core edge. That
sets the south strip.

Every macro edge that carries pins faces a channel of at least 20 um, because a macro flush with the die edge
leaves its edge pins with no route. Macros carry 5 um halos, and the row tops are put 0.8 um above a multiple of
6.9 um, where sky130 SRAM rows were seen to route. The macros' Liberty sets a 0.04 ns slew limit on the address and
mask pins that no driver meets, so these pins are listed, with that reason, as macro pins whose transition is bounded
by the constraints instead.

Outline
-------

The first outline is 2840 x 2130 um (6.05 mm2, 4:3) with a 5 um core margin. Across it, the rows take
6 x 416.54 um of macros, 20 um channels at the two die edges and 40 um between the columns of a bank, and the spine
between the banks takes the rest, 2830 - 2499.2 - 40 - 160 = 130.8 um. Upward from the core edge come the south
strip (321.5 um), the bottom row (683.1 um), the middle channel (190 um) and the top row (683.1 um), which leaves
about 242 um for the north strip.

Utilization is standard-cell area, without taps, fill and decap, over the core area less the macros and their
halos. For the first outline that is

   (2830 x 2120 um) - 3.418 mm2 - 0.138 mm2 (5 um halos) = 2.444 mm2

so the estimated 1.25 mm2 of cells after scan, tree and repair gives 51%, and 55% is reached at 1.34 mm2. The
outline cannot shrink much, because its width is bound by the six columns and their channels. A 4:3 rectangle of
7 mm2 is at most 3055 um wide, which leaves 556 um for all channels and margins.

Channel wire counts
-------------------

Signals may not cross the macros, whose obstructions cover met1 to met4, so every wire between the middle channel
and the north or south strip runs through a vertical channel of the row between them. A vertical channel has met2
tracks at 0.46 um and met4 tracks at 0.92 um, less about 7% of met4 for straps, which gives 3.18 tracks per um.
At the 70% limit a channel carries 2.23 wires per um, so 20 um carry 44 wires, 40 um carry 89 and the first spine
of 130.8 um carries 292.

The counts below are estimates from the macro pins and the bus widths that the interfaces imply, before the RTL
fixes its internal buses. The worst cut through each row is the edge next to the middle channel. Every macro pin
except those of the read port's control edge crosses it.

=================================================================  ========  ==========
Wires crossing the row                                             Top row   Bottom row
=================================================================  ========  ==========
Macro pins (85 per data macro, 117 per tag macro)                  510       574
Request bus (line address, 128-bit write data, client, partition)  160
Response bus (128-bit line, error, client, replay)                 134
Way masks, tick and partition from ``u_part``                      43
Preload engine to arbiter and banks                                30        50
Arbiter booking and grant                                          10
AXI read data into the fill entries                                          136
Line reads from the banks to the AXI master                                  36
Write-through buffer input (address, line, strobes)                          182
Register chain (51 bits a hop)                                     102       204
Clock, scan and reset                                              30        30
Total                                                              1019      1212
Channel width needed at 70%                                        457 um    544 um
=================================================================  ========  ==========

The first widths give 331 um of channels in each row, which hold 737 wires at 70%, so both rows fall short. The
die-edge and column channels carry only macro pins and need about 21 um and 41 um. Everything global goes through
the spine, which then needs about 265 um in the top row and 353 um in the bottom row, where the two tag macros' write
edges also face it. The widths that follow from this count are 21 um at the die edges, 41 um between columns and a
353 um spine, 558 um in all. The rows are then 3057 um wide, and the 4:3 outline with its margins is about
3.07 x 2.30 mm, which is 7.06 mm2 and just above the 7 mm2 limit, at about 36% utilization.

The count has two large items that do not come from the macros: the register chain, which crosses the bottom row
four times in its fixed order (``u_ring``, ``u_part``, ``u_arb``, ``u_preload``, ``u_bank0``, ``u_bank1``,
``u_axi``), and the write-through buffer's 128-bit input. The first trial floorplan is built with the first widths
and read at global route, where the overflow per band shows the real demand. At RTL freeze the channels are set to
the narrowest widths that route and the outline is fixed from them and the synthesized area, as the 4:3 rectangle
nearest 55% within 7 mm2. If the rotated arrangement cannot meet both, the fallback is four unrotated columns with a
spine sized from its own wire count (near 6.9 mm2), and utilization then stands as a listed miss with its figure and
cause.

Power grid and IR drop
======================

Signals use met1 to met4. The grid has met4 straps over the logic and met5 straps over the whole core. The rotated
macros' met4 supply rings run horizontally, so the met5 straps cross them and connect by vias. Every macro supply pin
(``vccd1``, ``vssd1``) is reached from the grid. The ``clk`` root enters on the west edge, runs a trunk along the
middle channel, and reaches the gates near it.

The static drop is at most 3% of the supply on each rail, which is 54 mV on 1.80 V at the typical corner where it
is judged. Every macro is taken at 8 mW, 104 mW for the 13, or about 58 mA on each rail, and the standard-cell power of the
workload run comes on top. The 3% is
the whole share of this level. The SoC grid above adds its own drop up to the block pins, and the integration notes
(Barbacena-SLC integration notes, section "Power") give the SoC its side of that budget.

Revision B
==========

The ECO changes only the priority at each bank's write port. In revision B, once the remaining preload line count
times four is at least the registered cycles left in the window, preload fills rank above demand writes, and demand
writes wait in their queues. The comparison is made in the preload engine, which already keeps the remaining count
and the registered cycles left in revision A for status, and one flag goes to each bank's write port selector.

The macros, power grid and clock tree stay frozen. At most 300 cells may be added or moved, and new flops join
existing clock leaves and scan chains. The ECO is a script on the routed ``slc`` database, with its RTL change as a
patch in ``eco/``, and ``slc_eco`` is signed off at the same limits as ``slc``. It waits for the system integrator's
approval, because it can delay the running partition's late writes, so both revisions ship.

Protocol models
===============

``make model`` runs two Murphi models outside CI. The message model covers the ports, fill entries, the
write-through buffer and the AXI channels at the smallest size where requests collide. The pipeline model covers one
bank cycle by cycle with its pending-update table, fill entries, tag state, booked tag writes, the port 0 priority of
revision A and replay. No model result is recorded yet.

Results
=======

The figures below come from named runs. A figure whose run has not been made is marked as not yet measured.

=======================================  ==========================================  ======================
Figure                                   Run                                         Value
=======================================  ==========================================  ======================
Cells, ``u_core0_fe`` .. ``u_core3_fe``  first full-size synthesis (``make synth``)  not yet measured
Cells, ``u_dma_fe``                      first full-size synthesis                   not yet measured
Cells, ``u_arb`` and ``u_xbar``          first full-size synthesis                   not yet measured
Cells, ``u_bank0`` and ``u_bank1``       first full-size synthesis                   not yet measured
Cells, ``u_preload``                     first full-size synthesis                   not yet measured
Cells, ``u_axi`` and ``u_wtb``           first full-size synthesis                   not yet measured
Cells, ``u_ring`` and ``u_part``         first full-size synthesis                   not yet measured
Cells, total                             first full-size synthesis                   not yet measured
Outline and utilization                  floorplan at RTL freeze                     not yet measured
Hit latency                              testbench ``workload`` run                  not yet measured
Idle power against full load             testbench ``idle`` run and power script     not yet measured
=======================================  ==========================================  ======================

The SRAM views are typical only, so every timing and power figure that involves the macros is an estimate.
