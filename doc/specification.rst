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
Queue depth                   ``QUEUE_DEPTH`` in ``slc_pkg``, 12 as built, 2 to 12 accepted
Write-through buffer          8 entries (``WTB_DEPTH``)
Fill entries                  4 per bank, of which the preload engine may hold 2
Word writes waiting           4 per bank (``BANK_WRITE_QUEUE``)
Invalidations waiting         4 per bank (``BANK_INVALIDATIONS``)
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
lookups. Port 0 (read and write) is the bank's write port for demand writes and line fills, and its read data is not
used. Each bank's tags sit in one 256x32 macro (``sky130_sram_1kbyte_1rw1r_32x256_8``), where word ``{set, w}``
holds way 2w in bits 15:0 and way 2w+1 in bits 31:16. In each half, bit 15 is the valid bit and bits 14:0 the tag. A
lookup reads words 0 and 1 on the two ports in its first cycle and words 2 and 3 in its second, so a bank starts at
most one lookup every other cycle and the two banks together peak at one line per cycle. A tag write (fill,
invalidation, sweep) uses tag port 0 with the byte mask of the ways it names, and takes one lookup slot. The
thirteenth macro, also 256x32, holds the preload table. The register ring reaches it on port 0 and the preload
engine reads it on port 1.

Every macro sits behind a wrapper (``slc_sram_512x32``, ``slc_sram_256x32``), as do the clock gates
(``slc_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp``) and the synchronizers (``slc_sync``, ``slc_reset_sync``). The
macros give read data after the falling edge of the read cycle, so every macro output is registered directly beside
its pins, with at most a 2:1 select in front of the register. Compare and ECC run in the following cycle.

Units
=====

====================================  ====================  ==========================================================
Instance                              Module                Job
====================================  ====================  ==========================================================
``u_core0_fe`` .. ``u_core3_fe``      ``slc_port``          handshakes, request entries and response slots, region
                                                            decode, replay, ordering holds, port clock gate
``u_dma_fe``                          ``slc_port``          the same for the DMA port, with 128-bit write data
``u_arb``                             ``slc_arbiter``       one slot per cycle over both banks, budget charge on the
                                                            grant edge, booked slots, write tokens, the port
                                                            order holds and the fill reservation, the region
                                                            change and tag sweep, BUDGET registers
``u_xbar``                            ``slc_xbar``          request crossbar onto one lookup bus, response crossbar
                                                            from three sources to six clients
``u_bank0``, ``u_bank1``              ``slc_bank``          tag lookup, compare, data read and write, ECC, fill
                                                            entries, pending-update table, write port selector,
                                                            ECC registers (in ``u_bank0``)
``u_preload``                         ``slc_preload``       table macro, list walk, preload lookups, remaining line
                                                            count, PRELOAD_MARGIN and PRELOAD_LEFT
``u_axi``                             ``slc_axi_master``    AXI4 read and write channels, AXI_WRITE_ERRORS
``u_wtb``                             ``slc_write_buffer``  write-through buffer, strictly in order to AXI
``u_ring``                            ``slc_ring_bridge``   ring framing on ``ring_clk``, crossing, chain master
``u_part``                            ``slc_partition``     timer registers, running partition, budget period, ID,
                                                            REGION_BASE, STATUS, BUDGET_PERIOD, WAY_MASK
====================================  ====================  ==========================================================

Internal interfaces
-------------------

All the units run on ``clk`` and talk over the following interfaces. Every response, from a bank or the write
buffer, reaches the response bus seven cycles after the slot that booked it, so the arbiter's grants alone keep
the bus to one source a cycle. Every signal of the response bus leaves a flop.

========================  ==========================  ================================================================
Interface                 From and to                 Contents
========================  ==========================  ================================================================
Offer                     each port to the arbiter    valid, bank, write, non-cacheable, entry, line (address bits
                          and the request crossbar    31:4), word, write data widened to 128 bits, a flag for a read
                                                      offered again, all from an offer register, and a grant back
Lookup bus                crossbar to both banks      a valid for each bank, client, entry, write, non-cacheable,
                                                      line, word, write data, partition known, and the way mask of
                                                      the partition sampled at the grant (the target partition for a
                                                      preload lookup)
Bank status               each bank to the arbiter    booked tag write and its client, booked response cycle and its
                                                      client, ``client_ok``, ``write_ok`` and ``idle``, all from
                                                      flops, and ``reserve_ready`` (room for the held read), a few
                                                      gates from flops
Read reports              each bank to the arbiter    a cycle after each read's compare, its client, entry, whether it
                                                      was replayed, whether the replay came from its port's order
                                                      hold and whether the client caused it itself; three cycles
                                                      later, a hit that a double-bit error replayed, which also goes
                                                      to the other bank (see `Replays, order and their bound`_)
Order and reservation     arbiter to both banks       the order hold of each port, the reserved bank with the
                                                      client and entry of the read that holds it, from flops, and
                                                      whether the reservation is active there, a few gates from
                                                      flops
Held writes               each bank to the write      with each pushed write, whether it is held behind a fill of its
                          buffer                      line and which fill entry that is, and a cycle after a fill's
                                                      data lands, its fill entry
Write tokens              write buffer to arbiter     a booked non-cacheable write response, and a token back when an
                                                      entry is freed
Response bus              bank 0, bank 1 or write     client, entry, kind (data, replay, pending or skip), error and
                          buffer to the five ports    the 128-bit line
                          and the preload engine
Buffer push               each bank to the buffer     the write, driven in its compare cycle and captured at the next
                                                      edge
Line read                 each bank to the AXI        one request at a time per bank, with its fill entry, line and
                          master                      non-cacheable flag, held back while the buffer has a write of
                                                      that line waiting for its response that is not held behind
                                                      this fill
Fill data                 AXI master to the banks     the registered R channel, steered by its ID to a bank and fill
                                                      entry
Region control            arbiter to the ports,       ports open, preload pause, the base in use, sweep index, and the
                          banks and preload engine    frame hold during the sweep after reset
Register chain            ``u_ring``, ``u_part``,     ``reg_chain_t`` (valid, write, address, data, acknowledge), one
                          ``u_arb``, ``u_preload``,   register stage in every unit
                          ``u_bank0``, ``u_bank1``,
                          ``u_axi``, back to
                          ``u_ring``
========================  ==========================  ================================================================

A port offers its oldest waiting request. Replays come first, oldest from the head of its entries, then new requests
in order (see `Replays, order and their bound`_). The offer is
a cycle old, so it is dropped for one cycle after a grant, which is what limits a port to one grant every two
cycles. It is also dropped for one cycle after a replay lands, because the replayed entry may be older than the one
on offer and must go first. Other responses leave the offer alone. Hits land seven cycles after their grant, in the
cycle of a streaming port's next grant, so dropping the offer on every response would cost that port a grant. A port
with nothing else to offer loads its offer register from the pins, and ``req_valid`` sets only the valid bit, so a
request is granted in the cycle after its handshake. A quiet port takes any request this way. A busy port takes a
cacheable read, or a cacheable write while none of its reads is outstanding, but not while a non-cacheable request
or a replayed read is outstanding, nor in a cycle when a replay lands.

At the pins a port keeps its next two responses in two slots with a select flop, so that the late ``rsp_ready``
reaches only a few flops. An entry is freed when its response is loaded into a slot. The port counts the requests
accepted and not yet answered, in entries and slots. ``req_ready`` is high in the next cycle when that count after
the edge, less one response that will then be on the pins and is expected to leave because ``rsp_ready`` is high in
this cycle, is below ``QUEUE_DEPTH``. A request accepted at the edge where a response transfers thus takes the place
of that response, and an entry turns in the nine cycles of a hit. When ``rsp_ready`` falls in the cycle in which
that response should leave, the count reaches ``QUEUE_DEPTH`` + 1 once, with the response that stayed in a slot, so
the entries never overflow.

Hit pipeline
============

Latency is counted from the rising edge at which the request handshake completes (edge 0) to the rising edge at
which ``rsp_valid`` is first sampled high. A hit takes 9 cycles, which is the limit. The plan's spare cycle is spent
on a register behind the SEC-DED check (cycle 6 below), because at the slow corner the check, the double-error
decision and the response crossbar did not fit into one cycle ahead of the port's control flops. The certified
worst-case timing model of the SoC assumes the limit, so no change may add another cycle.

=====  ===================================================================================================
Cycle  Work
=====  ===================================================================================================
0      The offer is granted and the budget charged on edge 1. The bank's front registers and the tag port
       command flops load at edge 1.
1      Tag words 0 and 1 are on the address pins, and the macro captures them at edge 2.
2      Tag words 2 and 3 are on the address pins. Ways 0 to 3 arrive after the falling edge and are
       registered beside the macro at edge 3.
3      Ways 0 to 3 are compared. Ways 4 to 7 are registered at edge 4.
4      Ways 4 to 7 are compared, the pending-update table and the fill entries are checked, and the victim
       is chosen. For a hit whose data is used, ``{set, way}`` is driven into port 1 of the five data
       macros, which capture it at edge 5. A write enters the write-through buffer.
5      The data macros are read, and the 160 bits are registered beside them at edge 6.
6      SEC-DED check and correction. The corrected line, its error flag and the response kind (a double-bit
       error turns a hit into a replay) are registered beside the bank at edge 7.
7      The response crossbar, into the port's response slot at edge 8.
8      ``rsp_valid`` is high at the port and is sampled at edge 9.
=====  ===================================================================================================

Every pin of the tag macros, of the data macros' write ports and of the table macro comes from a flop. The one
exception is the row address of data port 1, which is a flopped set plus the way chosen by the compare of ways 4 to
7, through a 2:1 select, because ways 0 to 3 were decided a cycle earlier. Port 1 of a data macro is enabled only
for a hit whose data is used, so a port-1 read never meets a port-0 write of the same row, for which the macro gives
undefined data. An assertion (``a_row_collision``) checks this, and ``a_tag_collision`` checks the same for the tag
macro.

The partition sampled at the grant travels with the request, and compare and allocation use that partition's way
mask, so a request granted in the cycle before a tick still belongs to the old window. A read whose compare finds a
hit on a pending-update row, or a matching fill entry, is answered with a replay in cycle 7. The port offers the
request again, and the second grant is charged like the first. The port's order hold and the fill reservation (see
`Replays, order and their bound`_) keep the port's requests in order and bound the replays.

The testbench figure ``hit_latency_cycles`` measures this latency on an uncontended hit.

Arbitration and budgets
=======================

The clients are the four core ports (0 to 3), the DMA port (4) and the preload engine (5). The arbiter grants at
most one operation per cycle over both banks, a bank takes at most one lookup or tag write every other cycle, and a
port is granted at most once every two cycles. One request bus and one response bus therefore serve both banks,
and two ports streaming to different banks reach one line per cycle.

A slot is one cycle of the arbiter. Every slot is charged to exactly one client on the edge that grants it, in the
bank that it serves. The arbiter grants in this fixed order:

1. a booked tag write of bank 0, then of bank 1, each only when its bank is free in that cycle,
2. a booked response cycle of bank 0, then of bank 1, for data that came from memory,
3. a booked response cycle of the write-through buffer, for a non-cacheable write whose BRESP has come,
4. one client lookup, in-budget clients round-robin ahead of clients that have run out.

A tag write is booked in the slot after the compare that caused it, and is charged to that client: the missing port
or the preload engine for a fill, the writer for an invalidation (one slot for each tag word written), and the
reader for the invalidation after a double-bit error or a failed fill. A response cycle is a slot without a lookup,
charged to the requester in the bank of its fill, so returned data never waits for a stream of hits. During a tag
sweep nothing else is granted, and sweep tag writes are charged to no client.

A client lookup is also held back when its bank could not take what the compare may add. ``client_ok`` is low while
the bank's invalidation queue, counting lookups in flight, may be full, and ``write_ok`` likewise for its word-write
queue. A write is granted only with one of 8 write tokens, one for each buffer entry, counting the writes still in
the pipeline, so a write that reaches its compare always finds room in the buffer.

The cost of each access in slots of its bank is then as follows.

=========================================================  ===================================================
Access                                                     Slots
=========================================================  ===================================================
Hit, or a write with no copy to invalidate                 1
Replay, or a repeated lookup behind a replayed read        1 more for each
Write with copies to invalidate                            1 + one for each tag word invalidated
Core read miss that installs                               3 (lookup, tag write, response cycle)
Read miss without install (DMA, or partition unknown)      2 (lookup, response cycle)
Read miss whose memory read fails                          1 more than above for a miss that installs (the tag
                                                           write that clears the victim), and 2 for a miss
                                                           without install
Read that meets a double-bit error                         2 (lookup, invalidation), then its replay misses
Non-cacheable read or write                                2 (lookup, response cycle)
Preload lookup that hits, or that misses                   1, or 2 (lookup, tag write)
=========================================================  ===================================================

Each client has a budget in slots per budget period for each bank and each partition (BUDGET[c][b][p]). The live
counter of a client and bank reloads from the running partition's budget at every period boundary and at every
tick, and the period counter restarts at the tick. A client whose counter is above zero is in budget, and a
counter that reaches zero stays there until the next reload. A booked slot is granted whatever its client's counter
holds, and charged only while the counter is above zero. In-budget clients are served round-robin ahead of
clients that have run out, which get only slots that nobody in budget wants. Until the first tick after reset no
budget is enforced and every client counts as in budget. The arbiter keeps ``live != 0`` in a flop of its own, so
that the grant does not wait for a 16-bit compare, and likewise ``write_tokens != 0``. Each bank keeps a
registered mask of the clients numbered above its last winner, and a client is placed by the mask of the bank that
it asks for, so a grant moves only that bank's order and winners in one bank never push back a client waiting for
the other. The grant is the lowest client of the first non-empty group among in-budget clients above the last
winner of their bank, all in-budget clients, eligible clients above the last winner of their bank and all eligible
clients. The grant is thus a short pick from flops, because it drives the request crossbar and the banks' front
registers in the same cycle.

A bank offers BUDGET_PERIOD / 2 slots in a period, so the guarantee holds when, for every bank and every partition,
the budgets of the six clients sum to at most half of BUDGET_PERIOD. Software must keep to that rule. Booked slots
count inside the budgets, so a client that misses spends its own slots and never another client's. An in-budget
client is kept from a lookup only where the fill reservation knows that the lookup would be replayed (see `Replays,
order and their bound`_). A replayed lookup is a slot of its own client's budget.

As an example, take BUDGET_PERIOD = 1000, so each bank has 500 slots a period. Partition 0 gives the four cores 110
slots each in bank 0, the DMA port 30 and the preload engine 30, which sums to 500. If every read of core 0 misses,
one miss at a time, each miss costs 3 slots and core 0 is served 37 misses in the period before it runs out. After
36 misses (108 slots) its counter still holds 2. A 37th miss then starts, its lookup and tag write take those 2
slots, and its response cycle is granted with the counter at zero and not charged. Cores 1 to 3 still get their 110
slots each. Had the tag writes and response cycles gone uncharged, core 0 would have taken 330 slots of bank 0 and
left the other cores short. With all traffic striding onto bank 0 and none onto bank 1, each client still gets
exactly its bank 0 budget, because budgets are kept per bank.

Replays, order and their bound
------------------------------

A replayed read competes again as a new lookup. Two things must then hold. The port's later requests must not take
effect ahead of it, and the traffic that replayed it (writes of its line, other clients' misses taking the free fill
entries, reads of a line in a fill) must not renew the conflict for ever. The arbiter keeps two structures for this,
fed by the banks' read reports, and neither takes a slot that a client could have used.

**Order hold.** When a port's read is replayed, the arbiter sets that port's order hold and keeps the read's entry.
While the hold is set, the banks replay every read of that port at its compare, whatever the tags say, and the
replay has no other effect: no fill entry, no victim and no data read. The hold clears when the port is granted the
held entry again, on the edge that ends the grant cycle, so the held read's own lookup never sees it. The decision
report reaches the arbiter a cycle after the compare and the hold is set on the next edge, which is the earliest
compare of the port's next read, because a port is granted at most every other cycle. A bank samples the hold in
each of the four cycles of a lookup, so a read granted before the held read is granted again is still replayed even
when its compare comes after the hold has cleared. Replays that the hold causes are reported as such and leave the
hold alone. With the hold, every read of a port takes effect after its older reads. Writes never meet the hold,
because a port sends a write only while none of its older reads lacks data, and the assertion ``a_write_in_order``
checks this.

A hit that a double-bit error turns into a replay in cycle 6 is reported three cycles after its compare, to the
arbiter and to both banks, and the hold moves to it, even from a younger held read. Such a read was not replayed by
the hold itself, so it is the port's oldest read without data. Reads of the port granted four or more cycles after
it compare after the move and are replayed by the hold. A read of the port granted two or three cycles after it,
in either bank, compares before the move. Its bank turns it into an order replay in the cycle after its compare or
in the next one, when the report comes: a hit's data is dropped, a fill entry that the compare took is freed before
its line read and tag write are picked, and the read is answered and reported as a replay of the hold. Such a read
thus leaves nothing behind, and its line is read from memory once, at its next lookup. For example, the DMA port's
read of X meets a double-bit error, and its read of Y, granted two cycles later, misses. Y's fill entry is freed in
the cycle of the report, before Y's line read could go out, and Y is fetched after X's replay.

The port itself re-offers replayed reads oldest first. When a replay lands, every younger read that has started is
made to look up again: one that has its data is offered again, and one still in flight is marked stale, and its
response is taken as a replay, whatever its kind. The port offers nothing while a stale lookup is in flight. The
banks have already replayed every such lookup.

**Fill reservation.** A read that other clients' traffic replays marks its client as waiting, with the read's
bank and entry. Replays that a client causes itself do not: those of its port's order hold, those of the preload
engine at its own limit of two fills, and those of a read whose line is in its own client's fill. A client keeps its
first such read until that read is decided without a replay, and a tick or a region change clears the preload
engine's mark, since its walk is then abandoned. A double-bit error never sends back an older read of a waiting
port, because while the order hold is set no other read of the port can hit, and the reads that compare before it
is set are turned into order replays, which start no wait.

One reservation goes round-robin to the waiting clients whose budget for their bank is not zero in the running
partition, whether or not they have slots left in the current period, and the holder keeps it until its read is
decided without a replay. The reservation is active in its bank while the holder has slots left there, and for
three cycles after each grant of the holder there, so that a lookup granted just before the holder's last slot
still meets it at its compare. While it is active:

* the bank replays every lookup of another client that would take a fill entry there (a miss, a non-cacheable read
  or a preload fetch);
* the other clients that wait in that bank are not granted there, because their reads would only be replayed. The
  arbiter sees this a cycle late, so one such grant can still go through;
* the holder's own later reads wait behind its held read under the order hold anyway, and an older read of the
  holder that a double-bit error sent back must still get its fill.

Hits, writes, tag writes and response cycles go on as before. The fills in flight then finish, no new fill of
another client takes an entry, a victim or the read's line, and the holder's read finds what it needs at its next
lookup. The bank takes the reservation a cycle before the compare, from flops. Once the held read has looked up in
the bank, the bank keeps its line, and a write of that line invalidates its copy instead of updating it, so that
writes timed against the read cannot keep the row in the table at each of its lookups. The read then misses and
takes a fill of its own.

The holder spends no slot on a lookup that would be replayed again. Once its held read has looked up under the
reservation, and for its last slot of a period in any case, the holder is granted in the bank only while the bank
shows room for the read: a free fill entry and, once the bank has seen the read's line, no fill in its set. The
arbiter takes the room only after two cycles of active reservation, because a lookup that met no reservation still
allocates in the cycle after its compare.

A holder with no slots left in the bank keeps its turn, but the reservation goes idle there until the next reload.
The bank then takes other clients' fills, and grants the other waiting clients, as if no reservation were held, so
a holder out of budget costs the other clients nothing and they keep the misses that their budgets pay for. At the
reload the reservation is active again, and the held read waits for room among the fills started meanwhile. The
reservation is released in any of these cases:

* the held read is decided without a replay,
* the holder's budget for the reserved bank is zero in the running partition, after a tick,
* the holder is the preload engine and a tick or a region change stops the walk,
* the tag sweep runs, which also clears every waiting client.

Take BUDGET_PERIOD = 10 and a budget of one slot for each core and the DMA port in bank 1, with every port
missing there. Each port's first read meets another client's reservation and is replayed, and the port then waits
for its turn. The holder keeps its one slot of each period until the bank has a free fill entry, is then granted,
takes a fill, and the reservation moves on, so each port's reads go through one after another.

In the budget example of `Arbitration and budgets`_, with partition 0 on ways 0 to 3 and the preload engine
walking a list of uncached lines of bank 0 on its 30 slots while core 0 keeps four misses in flight there, the
engine and core 0 take the reservation in turns while the engine has slots. Once its 30 slots are spent the
reservation goes idle, and core 0 is served 36 to 39 misses a period at memory latencies of 20 to 40 cycles
(run 49).

**Held writes.** A line read from memory must wait for the buffer's older writes of its line, but a stream of later
writes of the line could keep the buffer busy with it for ever. So a write whose line has a fill entry without data
yet is held in the write-through buffer until the data lands, and the fill's read waits only for the writes of its
line that are not held. A line has at most one fill entry at a time, so the held writes of a line are exactly those
that came after its fill. Every fill gets its data before it is freed, so every held write is released. The one
exception, a fill that an order replay frees in the cycle after its compare, never has a held write, because the
bank's next compare comes after it is freed. Holding the
write until the data lands, not only until the read goes out, also means that the line from memory never holds a
write that came after the miss's compare, which AXI would otherwise allow, so a miss takes effect at its compare
like a hit. See `Write-through buffer and AXI`_.

**The bound.** While the holder has slots, no other client's fill can start in its bank. Its read then waits for
the fills already in flight (at most four, each within one memory latency once its older writes are answered), for
the word writes and invalidations already queued, and for its port to offer it again, and a write of the read's
line invalidates it. Once the bank shows room, the holder is granted within a few cycles and its read is decided
without a replay. The holder's counter can still run out first, because its own tag writes and response cycles of
earlier requests are charged to it, and its first lookup under the reservation may find the read's set busy. Each
such slot costs at most one budget period with the reservation idle, and the fills started meanwhile land within a
memory latency of the reload. A hold thus ends within the memory latency and one budget period for each slot that
the holder spends on anything but its held read, and the booked slots that a client can owe in a bank are bounded
by its fills and writes in flight there. A waiting client with a budget for its bank gets the reservation after at
most one hold of each other waiting client, whatever its slots left, so its replayed reads are answered within a
bound set by the memory latency and BUDGET_PERIOD alone, whatever the other clients send, while they keep their
slots. Only a client whose budget for the bank is zero has no bound, as it has no guarantee.

Misses and fills
================

A core read that misses allocates in its partition's way group. A DMA read, and a core read while the partition is
unknown, never allocates. The victim is the next way of the group after a per-set round-robin pointer, skipping ways
that are in the pending-update table and, for a preload lookup, ways marked by the current walk. The pointer then
moves to the chosen way. An entry holds the line address (region bits included), the victim way, the requester and
its entry, a do-not-install flag and one line of fill data with its check bits.

A fill runs as follows.

1. At compare (cycle 4), the miss takes a free fill entry and its victim row enters the pending-update table. A
   demand miss may take any of the four entries, and the preload engine holds at most two.
2. The bank books the tag write, which is granted ahead of clients in the first cycle when the bank is free. It
   writes the new tag, valid, into the victim row. The row stays in the table, so any hit on it is replayed until
   the fill is freed.
3. The bank sends a line read to the AXI master. The read waits while a write-through buffer entry for the same
   line that came before the fill waits for its write response. The buffer checks the line that the bank's read
   request register takes at the next edge, against its waiting entries and the write pushed in that cycle, and
   registers the answer, so the check never crosses the die twice in one cycle. An entry that gets its response
   meanwhile only delays the read by a cycle. The register takes the bank's pending reads in turn, a different one
   each cycle, so a read that waits never stops the others. Writes of the line that came after the fill are held
   in the buffer until its data lands (see `Replays, order and their bound`_).
4. The check bits are made as the line arrives. The line is written through data port 0 at the priority given
   below.
5. A demand fill books a response cycle. Seven cycles later the line leaves through the capture register beside the
   macros, the same check as a hit and the response register, onto the response bus.
6. The entry is freed once its response has gone (or, for a preload fill, once the line is written or dropped),
   and no earlier than three cycles after its last tag write, when every lookup that read the old tag has passed
   compare.

When RRESP is not OKAY the line is not installed. The bank books a tag write that clears the victim row, charged to
the requester, and the response with ``rsp_error`` = 1 is booked only after that tag write has been granted, so the
error never overtakes the clearing. A non-cacheable read, a DMA read and a core read with the partition unknown use
a fill entry with no victim and never install.

A read is replayed when its line is in a fill entry, when it hits a row in the table, when no fill entry is free
(for the preload engine, when it already holds two), or when every way of its group is in the table. It is also
replayed while its port's order hold is set, and, when it would take a fill entry, while another read holds the
bank's fill reservation, and in the two cycles after its compare when an older read of its port meets a
double-bit error (see `Replays, order and their bound`_).

Bank write port
---------------

Data port 0 of a bank takes one line or word write per cycle. In revision A the order is demand fills, then
preload fills when no demand write is waiting, then demand writes. A demand write waits in the bank's queue of four
word writes, and a word write touches data macro i with a full mask and macro 4 with mask bit i. Revision B adds one
rule, described in `Revision B`_.

Pending-update table and ordering
=================================

Each bank keeps a pending-update table of rows whose contents are decided but not yet written. Every lookup checks
it at cycle 4. It holds the following rows:

* the victim row of every active fill entry,
* the row of every queued word write, and of the write on the port-0 pins,
* the ways named by every queued invalidation,
* the row of a double-bit error that waits for its invalidation,
* the ways of the tag write on the tag pins and of the one in the cycle before, so that a lookup that read the old
  tag still sees the row at its compare.

The rules are these.

* A read that hits a row in the table, or whose line matches a fill entry, is replayed. Every younger read of the
  same port is then replayed too, by the port's order hold, until the replayed read is granted again, and looks up
  again after it. Such a repeated lookup costs a slot and nothing else: it takes no fill entry and fetches nothing.
* A write is never replayed. A core write updates the lowest matching way of its own group (of any group while the
  partition is unknown) and invalidates every other matching way. A DMA write invalidates every matching way. A
  write whose copy is in the table, or whose line matches a fill entry, invalidates that copy instead of updating
  it. Every write enters the write-through buffer in its compare cycle.
* A write that matches a fill entry sets its do-not-install flag. If the fill's tag write is still booked, it is
  cancelled, and if it is granted in that very cycle it is turned into an invalidation. If it has already been
  done, the write books the invalidation of the victim row. The fill then answers its own requester with the line
  from memory, without installing it, and the row never holds the new tag over old data.
* A port does not send a write while an older read from that port still waits for its data, because AXI does not
  order a read against a later write, and because that read may yet be replayed and take effect after the write.
* A read from memory (a miss, a preload fetch or a non-cacheable read) waits while a write-through buffer entry for
  its line that came before its fill is waiting for its write response. A write of a line whose fill has no data
  yet is held in the buffer until the data lands, so no write of the line is open on AXI when the read is sent, and
  none reaches memory before the read is answered.
* A port with a non-cacheable request outstanding sends nothing else, and sends one only when nothing else from it
  is outstanding.
* Every request, write included, gets one response, in the port's request order.

With these rules a port's writes reach memory in the order sent, a read after a write of the same address from the
same port returns the written word, and a port's later read of a word never returns an older value than its earlier
read. The outcomes at the ports are listed in the interface document (Barbacena-SLC interface, section "Requests
that meet"). The rules were model-checked before the bank's miss logic was written, as described in `Protocol
models`_.

Preload engine
==============

The table macro holds 256 words, 64 for each partition (partition p at words 64p to 64p+63). An entry gives a run
length in lines in bits 29:22 (0 ends the list) and a start line in bits 21:0 (address bits 25:4 inside the cacheable
region). Bits 31:30 are stored but not used. A list also ends after its 64th entry. Lines of a run are consecutive,
and a run that passes the region's last line (0x3FFFFF) goes on at its first, so a run alternates between bank 0 and
bank 1.

At a tick the engine stops sending lookups and drops any table read in flight, whose word belongs to the old list.
Once its lookup and its fills of the old list have finished, it takes the registered ``tmr_next_part`` (two cycles
after the tick at the earliest), clears the marks of the last walk and PRELOAD_MARGIN bit 31, and walks the new
partition's list twice. The first pass sums the run lengths into the remaining line count (PRELOAD_LEFT). The second
pass sends one lookup per line, compared against that partition's group. The engine keeps one lookup in flight,
which takes about 9 cycles per line. A hit marks the row, and a miss fetches the line into a victim of that group,
which is marked when it is installed. Marked rows are left out of victim choice for the rest of the walk, so the
engine never evicts a line that it has just found or loaded.

The remaining count falls by one for each line found, for each line skipped because every row of its target group
is marked, and for each preload fill entry that the bank frees, whether the line was installed, cancelled by a
demand write or ended by an error response. A lost line is so never left in the count, which would otherwise keep
the revision B priority on for the rest of the window. When the list is done and its fills have finished, the
engine records the registered cycles left in PRELOAD_MARGIN with bit 31 set.

A region change stops the walk and drops its table read, and the list is abandoned when the change starts. Until the
next walk PRELOAD_LEFT keeps the lines not yet done. A tick during the change (in the drain or the sweep, after the
REGION_BASE write) has its list walked once the ports reopen, and so does a tick during the tag sweep after reset.

A preload lookup is charged to client 5 in the bank of the line, and so is its tag write. A line that another
group also holds is fetched again into the target group. The two copies stay coherent because every write
invalidates the copies outside the writer's group. A ring access to the table reaches the macro's port 0 in the
cycle after it passes the engine, and a table read leaves the engine two cycles later than other accesses, with the
macro's data.

Write-through buffer and AXI
============================

The write-through buffer holds 8 entries of one line address, 128 bits of data and 16 strobes each. Writes enter in
the order of their compares, which fixes the order of writes to one line, and leave strictly in that order, one AW
and one W beat per entry on ID 0. A core write has the strobes of its word, and a DMA write all 16. A posted
(cacheable) write is answered in the lookup's own response cycle, because the write token guaranteed its buffer
entry. A non-cacheable write keeps its entry until BRESP, and the buffer then books its response cycle. An entry is
freed in order once its write response is back, and its token returns to the arbiter.

A write pushed while a fill of its line has no data yet is marked held, with the bank and fill entry of that fill.
The buffer does not send a held entry, and so none behind it, until the bank reports, a cycle after the data
lands, that the fill has its data. A write decided in the very cycle of the data is still held and is released by
that report. The read's check against the buffer counts only entries that are not held, so it waits for the older
writes of its line alone. There is no deadlock: the oldest held entry waits for a fill whose read waits only for
writes older than that entry, which are ahead of it in the buffer and not held, and the bank's read register takes
its pending reads in turn.

All AXI transactions are single beats of 16 bytes (len 0, size 3'b100, burst INCR) at line-aligned addresses. A
line read uses the ID {0, bank, fill entry}, so up to 8 reads are outstanding and they may return in any order.
``axi_rready`` and ``axi_bready`` come from flops behind the AXI master's clock gate. They are 0 from reset until
the gate first opens, for a line read, a write or a register access on the chain, and 1 from then on until the next
reset, so R and B are never stalled once a transaction is out. The R and B channels are registered before they
reach the banks and the buffer. ``axi_cache`` is 4'b0011 for cacheable accesses and 4'b0000 for non-cacheable ones,
and ``axi_prot`` is 3'b000. Every AXI output comes straight from a flop or is a constant.

ECC
===

Each 32-bit data word has a Hsiao SEC-DED (39,32) code with 7 check bits. Every data column of the code has weight 3,
and the seven rows carry 13 or 14 data bits each, so each check bit is one xor tree of at most 14 inputs. Data macro
i holds word i. The check bits of word i are held in byte lane i of data macro 4, bits 8i+6 to 8i, and bit 8i+7 is
written 0 and ignored. A word write therefore writes data macro i with a full mask and macro 4 with mask bit i, and
a line write writes all five macros. The 160-bit row holds 156 used bits. The check bits of a fill are made when the
line arrives from AXI, and those of a word write at its compare.

In cycle 6 each of the four words is checked, and the corrected line is registered with its flags at edge 7. A
single-bit error, in a data or a check bit, is corrected in flight, and the stored row is left as it is. A double-bit error invalidates the way in a booked slot and answers with a
replay, and the replay then misses, because memory holds a good copy of every line. One pair of counters in
``u_bank0`` counts for both banks, one for each read that needed a correction (ECC_CORRECTED) and one for each read
that met a double-bit error (ECC_UNCORRECTED), not one per word. Preload hits read no data and are not checked.

Writing 1 or 2 to ECC_INJECT makes the next line or word write into either bank's data macros store data bit 0, or
bits 0 and 1, of its first word inverted, with the check bits of the correct word. The value 3 acts as 1. Bank 0
holds the mode and offers it to bank 1 in cycles when bank 0 writes nothing. The register clears itself when it has
been used.

Region change
=============

The arbiter runs the region change. A write of REGION_BASE closes every port (``req_ready`` low) and pauses the
preload engine, which abandons its list (see `Preload engine`_). The arbiter then waits until every port has
answered every accepted request into its response slots, both banks are idle (no lookup, fill, queued write or
invalidation left) and the preload engine has no lookup or fill left. Posted writes may still wait in the
write-through buffer, since their entries keep the full line address. The new base is then taken and all tags are
swept invalid, 256 words in each bank, both banks together at one tag write every other cycle, which takes 512
cycles. The ports then reopen. STATUS bit 0 is 1 from the write to the reopening. A fill in flight at the write is
finished and answered before the base changes, and the sweep then removes its line, so nothing fetched for the old
region survives. A second write of REGION_BASE during the drain is taken by the change in progress. A second write
during the sweep, or in the drain's last cycle, when the base is taken, runs another drain and sweep after this one
with the latest value. The ports stay closed until the last sweep ends. Ring frames are served during a region
change.

Protocol models
===============

The miss, fill and ordering rules of the bank were model-checked in Murphi before the bank's miss logic was
written, again when the port's order hold and the held writes in the buffer came in, and once more when held writes
came to wait for their fill's data instead of its read. ``make model`` runs ``model/run.sh``, which translates each
model with Rumur, compiles the verifier with ``cc -O2 -mcx16``, runs it on two threads with a limit of 300 s, and
fails on an error, a deadlock or a time-out. It runs outside CI.

The message model takes a lookup as one atomic step, and everything that happens later travels as a message: the
fill's tag write, the read address, the read data or error, the buffered write, its write response and the
responses to the ports. Memory may answer reads in any order and at any time relative to the buffered writes, as
AXI allows. A message that its receiver does not expect stops the check, for example read data for a fill entry that
is not waiting for it, fill data with no read waiting, a write response with no write outstanding, or a second read
on one ID. A write pushed while a fill of its line is in flight is held, and the step in which the fill takes its
data releases it. A port looks up only its oldest waiting request, so its requests take effect in order without the
order hold.

The pipeline model steps one bank through the hit pipeline, one rule firing per clock cycle. The slot is granted in
cycle 0, the tags are read at edges 1 and 2, compare and table check happen in cycle 3, data is read at edge 4, a
write enters the buffer in cycle 4 and the response crossbar runs in cycle 6. The RTL, which came later, compares
one cycle later and registers the checked line before the response crossbar, which it runs in cycle 7, but keeps
the same order of events. A bank starts at most one slot every other cycle. A fill's tag
write or an invalidation is booked in the slot after its compare, ahead of a booked response slot, which goes ahead
of the clients. Any eligible client may take a free slot. Port 0 of the data macros follows the revision A order, or
in revision B puts preload fills above demand writes while the urgency flag is set. A read and a write of one data
row on the same edge give unknown data. Way 0 stands for a way in tag word 0 and way 1 for a way in tag word 2. A
port may have a second lookup in flight behind the first. A replayed read sets its port's order hold, every lookup
of that port samples the hold in each cycle from its grant to its compare, and the held read's next grant clears
it. A write pushed while a fill of its line has no data, or in the cycle in which the data lands, is held, and the
bank's report of the data releases it in the next cycle.

===============  ================================================  ===========================================
Model            Size                                              Result (two threads)
===============  ================================================  ===========================================
``messages.m``   2 ports: port 0 a core of partition 0 with 3      3,737,805 states, 14,132,067 rules fired,
                 requests, port 1 with 2 requests as a core of     32 s, no error
                 the same partition, a core of another partition
                 or the DMA port (one start state each). 1 set of
                 2 ways (way 0 in partition 0's group, way 1 in
                 partition 1's), 2 lines, 2 fill entries, 2
                 buffer entries, 2 requests queued per port, at
                 most one RRESP error in a run
``pipeline.m``   2 cores of the running partition and the          12,829,052 states, 41,404,971 rules fired,
                 preload engine. 1 set of 2 ways, one in each      180 s for the four start states, no error
                 group, 2 lines, 2 fill entries (the preload
                 engine may hold 1), 2 buffer entries, 2 requests
                 queued per port, a preload list of lines 0 and 1
                 with line 1 already in the preload group
===============  ================================================  ===========================================

The pipeline model has four start states, which were also run one at a time, two runs side by side.

=====================================================================  ===========  ======
Start state                                                            States       Time
=====================================================================  ===========  ======
Demand only, 2 requests per port                                       2,528,687    33 s
Preload, revision A                                                    1,836,680    24 s
Preload, revision B, with the urgency flag free in every cycle         3,678,282    57 s
Region change at any point, then drain, sweep and traffic to the new   4,785,403    62 s
region
=====================================================================  ===========  ======

With 3 requests on port 0 the demand-only case grows to 15,581,110 states in 209 s, with no error. It is not part of
``make model``, because with the other start states it would pass the five-minute limit.

Both models check the following. M stands for the message model and P for the pipeline model.

==========================================================================================  ====================
Property                                                                                    Checked in
==========================================================================================  ====================
A row is the victim of at most one fill, and a line is in at most one fill entry            M, P
A line is valid in at most one way of a group                                               M, P
A valid row outside the table holds the latest write of its line (in P, of the current      M, P
region)
A read returns its own line, at least the latest write whose response transferred before    M, P
it was accepted, at least its port's older writes, and none of its port's younger writes
A port's later read of a line returns no older version than its earlier one (checked while  M, P
both are in the port's queue)
A port's read takes effect only after its older reads, and no write meets its port's order  P (M by construction)
hold
A row with unknown data is never returned                                                   M, P
The read that caused a fill returns no write decided after its compare                      M, P
A port's writes reach memory in port order                                                  M (P by construction)
Memory holds the latest write once the buffer is empty                                      M, P
A held write waits for the data of its line's fill, and no write of a line is open on AXI   M, P
when a read of that line goes out
No deadlock                                                                                 M by stuttering
                                                                                            detection, P by a
                                                                                            watchdog of 8 cycles
                                                                                            with no progress (a
                                                                                            buffer stopped by a
                                                                                            held write counts as
                                                                                            idle)
The preload engine never evicts a row that it hit or filled in this window                  P
==========================================================================================  ====================

The models leave out budgets and round-robin order, the fill reservation, the second bank and the shared buses,
ECC and with it the order replays behind a double-bit error and the port's stale lookups,
the partition-unknown phase, the tick and a preload restart, non-cacheable accesses, and more than one set. The
fill reservation only adds replays of other clients' allocating misses. Neither model checks that replays are
bounded or that a line's read gets past a stream of writes, so the bound rests on the argument in `Replays, order
and their bound`_. With writes never held, the message model now fails, but only because a write decided after the
read went out reaches memory first and the miss returns it. With one set, a write that passes an older read of
another line shows only in the pipeline model, where it meets the order hold. The message model has no pipeline
timing, no order hold, no preload engine and no region change. The pipeline model has no DMA port, no core of
another partition, no AXI error response, and sweeps the tags in one step.

Decisions
---------

Writing the models forced these decisions, and the RTL follows them.

1. A fill writes its tag, valid, in the slot after its compare, and its data later through the data write port, so a
   miss costs two slots. The victim row stays in the table until the fill is freed.
2. A write that matches a fill whose tag write has been granted books an invalidation of the victim row, as well as
   setting do-not-install. A fill whose read returns RRESP other than OKAY books an invalidation of its victim row,
   charged to the requester, before it answers with ``rsp_error``.
3. A write that hits a fill's victim row while the tag there still names the old line leaves the row alone, because
   the fill's tag write replaces the line. The write still goes to the buffer. The RTL instead invalidates that copy,
   as it does for any write whose copy is in the table. This is safe, because the row stays in the table until the
   fill is freed, but the invalidation can land after the fill's tag write and so drop the newly filled line.
4. An invalidation stays in the table after its tag write until every lookup that read the old tag has passed
   compare (counterexample 1).
5. A read is replayed when its line is in a fill entry, when it hits a row in the table, when no fill entry is free,
   or when every way of its group is in the table.
6. A port offers its oldest waiting request first.
7. A write is granted only when a buffer entry is free, counting writes in the pipeline.
8. The order of writes to one line is fixed at compare, and the buffer keeps that order.
9. A fill entry holds the whole line address, region bits included.
10. The preload engine has one lookup in flight. A line whose target group has every row marked is skipped and
    counted as finished, like a cancelled or failed preload fill, so that a list longer than its group does not keep
    the revision B priority on for the rest of the window.
11. A tag write changes only the ways that it names (the tag macro's byte write mask).
12. A write pushed while a fill of its line has no data yet is held until the data lands, and the fill's read waits
    only for the writes that are not held. A read that also waited for the held writes would deadlock at once (a
    read of L misses, another port writes L, and each then waits for the other). One that waited only for the
    writes already sent on AXI would install the old line. Writes released when the read goes out, as the rule
    first stood, can reach memory before the read is served, because AXI does not order them, and the miss then
    returns a write decided after its compare (counterexample 4).
13. A fill's held writes are released by the bank's report of its data, and the report must reach the buffer before
    the fill's entry can take a new fill. We checked this in the message model with the report sent as a message of
    its own and the entry freed at the data. A fill of L then takes its data and is freed before the report, a new
    fill of L takes the same entry, and its read passes the older write still held under that entry's number and
    installs the old line. In the pipeline model and the RTL the report clears the held marks at the same edge at
    which the entry can first be freed, so a new fill of that entry is allocated, and holds writes, only after the
    report.
14. A lookup samples its port's order hold in every cycle up to its compare. If it sampled the hold at compare
    alone, a read granted before the held read's second grant would compare after the hold had cleared and take
    effect first.

Three rules did not fail when they were removed from the models. The do-not-install flag is covered at this size by
decision 2 and by the read address waiting for the buffer. Freeing a fill without waiting for the lookups that read
the old tag is safe by timing alone, and the RTL keeps the wait. A sweep that waits only for the ports passes because
the model sweeps in one step, and the RTL still waits for every fill. A fourth rule, that a port sends a write only
when none of its older reads lacks data, no longer fails in the message model. There an older read without data is
always in a fill, and a write of its line is held until that fill's data lands. It still fails in the pipeline
model, where the read can also be replayed.

Counterexamples
---------------

Each counterexample was fixed in the rules above and is to be a testbench case.

===  ==============================================================  ===================================================
No.  Counterexample                                                  Testbench case
===  ==============================================================  ===================================================
1    Pipeline model. Core 0's fill installs line L in way 0 and is   Not yet covered by the testbench. The case is a
     not yet freed. Core 1 writes L (granted at g) and reads L       write, then a read two cycles later from the same
     (g+2). At the write's compare in g+3 the line matches the       port, of a line whose fill has just completed. The
     fill, whose tag write was granted, so the write books an        ``ordering`` run's random traffic on one set can
     invalidation of way 0 and the fill is freed. The invalidation   reach it, but no case aims at it.
     is granted at g+4 and lands at edge g+5, and its table entry
     went with it. The read read the tag at edge g+3 and compares
     at g+5 with no entry left, so it hits and returns L from
     before core 1's own write. Fixed by decision 4.
2    Message model. Core 0 reads L1 and misses, and its fill         ``axi_error``: a cacheable read whose RRESP is not
     writes tag L1 into way 0, whose data is still L0. The read      OKAY, then a read of the same line from another
     returns SLVERR and the requester gets ``rsp_error``. Nothing    core, which must miss and fetch again.
     clears the tag, so the next read of L1 hits. Fixed by
     decision 2.
3    Pipeline model without the order hold. The preload engine's     ``port_order``: two reads of one word from one port
     fill of L is in flight. Core 0 reads L twice (granted at 6 and  while core 3's fill of the line is in flight, and
     8) and core 1 writes L (granted at 10). The first read          core 1's write of the word at a range of times.
     compares at 9, finds L in the fill and is replayed. The fill
     is freed, and the second read hits at 11 and gets the old
     word. The write updates the row at 14, and the first read,
     granted again at 12, hits at 15 and gets the new word, so core
     0 sees the new word before the old one. Fixed by the order
     hold.
4    Pipeline model with writes held only until the read goes out.   ``order_miss_line`` (after ``axi_error``): core 1
     Core 0 reads line L, which misses (granted at 0, compare at     writes A 1 to 9 cycles after the miss of A, with
     3), and core 1 writes L (granted at 2). The fill's read goes    memory serving a write that reaches it before an
     out at 5, in the cycle of the write's compare, so the write     older read's data goes out, and the miss must not
     is pushed at 6 without a hold. Memory takes the write before    return a write accepted two or more cycles after
     it answers the read, and the response at 14 gives core 0 the    it.
     written word, decided two cycles after its compare. Fixed by
     holding the write until the fill's data lands (decision 12).
===  ==============================================================  ===================================================

Broken-model cases
------------------

Each case in ``tests/cases/model`` is a patch that removes one rule from a model, with the message the check must
fail on. ``model/run.sh --cases`` runs them, and all twenty fail as named.

========================================  ===========================  =============================  ========================
Case                                      Rule removed                 Fails on                       Testbench run
========================================  ===========================  =============================  ========================
``pipeline_write_passes_older_read``      a port holds a write while   a write met its port's order   ``ordering`` (R2-2)
                                          an older read of its own     hold
                                          lacks data
``pipeline_write_passes_other_read``      the same for an older read   a write met its port's order   every run
                                          of another line              hold                           (``a_write_in_order``)
``messages_fill_ignores_buffer``          a read address waits while   a line read went out while a   every run (the AXI
                                          the buffer holds an older    write of its line was open on  memory fails a read of a
                                          write of its line            AXI                            line whose write is open
                                                                                                      on AXI), aimed at by
                                                                                                      ``ordering`` (DR-07)
``messages_fill_passes_queued_write``     a read address waits for     a settled row holds the        ``ordering`` (DR-02
                                          older writes still queued    latest write                   traffic, not aimed)
``messages_held_write_sent``              the buffer does not send a   a line read went out while a   every run (the AXI
                                          held write                   write of its line was open on  memory check), aimed at
                                                                       AXI                            by ``replay_bound``
                                                                                                      (writes of Y back to
                                                                                                      back)
``messages_fill_waits_for_held_write``    a read address does not      deadlock                       ``replay_bound`` (writes
                                          wait for held writes                                        of Y back to back)
                                          (decision 12)
``messages_held_write_released_at_read``  held writes wait for their   a miss returned a write        not yet aimed at
                                          fill's data, not its read    decided after its compare      (counterexample 4)
                                          (decision 12)
``pipeline_held_write_released_at_read``  the same                     a miss returned a write        not yet aimed at
                                                                       decided after its compare      (counterexample 4)
``pipeline_write_held_after_data``        a write is held only while   a held write waits for the     not aimed at (a stopped
                                          its fill has no data         data of its line's fill        buffer ends the run at
                                                                                                      the testbench watchdog)
``pipeline_no_order_hold``                a replayed read sets its     a request took effect ahead    ``port_order``
                                          port's order hold            of an older read of its port
                                          (counterexample 3)
``pipeline_hold_sampled_at_compare``      every cycle of a lookup      a request took effect ahead    ``port_order``
                                          samples the hold (decision   of an older read of its port
                                          14)
``messages_cancel_keeps_tag``,            a write that matches a       a settled row holds the        ``ordering`` (R2-1)
``pipeline_write_keeps_victim_tag``       granted fill invalidates     latest write
                                          the victim
``messages_failed_read_keeps_tag``        a failed fill clears its     read of an unknown value       ``axi_error``
                                          victim (counterexample 2)
``messages_victim_in_table``              victim choice skips table    a row has at most one fill     ``ordering`` (DR-02
                                          rows                                                        traffic, not aimed)
``messages_read_ignores_fill``,           a read of a line in a fill   a line has at most one fill    ``partition`` (two
``pipeline_read_ignores_fill``            entry is replayed                                           misses of one line)
``pipeline_invalidation_leaves_early``    counterexample 1             read returned a version older  not yet covered by the
                                                                       than it must see               testbench
``pipeline_no_table_check``               reads check the table        read returned a version older  ``ordering`` (DR-01,
                                          (DR-01, DR-03)               than it must see               DR-03)
``pipeline_preload_evicts_marked``        preload victims skip         preload evicted a line it had  ``preload``
                                          marked rows                  found or placed
========================================  ===========================  =============================  ========================

Register owners
===============

The bridge sends one access around the register chain and waits for it to come back. Each unit registers the
chain, answers (sets the acknowledge and, for a read, replaces the data) when it owns the address, and passes it on.
The registers themselves are listed in the interface document (Barbacena-SLC interface, section "Registers").

========================================================  ==============  ===================================================
Registers                                                 Owner           Note
========================================================  ==============  ===================================================
ID, REGION_BASE, STATUS, BUDGET_PERIOD, WAY_MASK[0..3]    ``u_part``      REGION_BASE reads the written value at once, and
                                                                          the arbiter holds the base in use
BUDGET[c][b][p]                                           ``u_arb``       48 registers, 768 flops
PRELOAD_MARGIN, PRELOAD_LEFT, PRELOAD_TABLE[0..255]       ``u_preload``   a table read returns two cycles later
ECC_CORRECTED, ECC_UNCORRECTED, ECC_INJECT                ``u_bank0``     one set for both banks
AXI_WRITE_ERRORS                                          ``u_axi``
========================================================  ==============  ===================================================

Clocks, resets and modes
========================

============  ============================  ==============================================
Clock         Period                        Domain
============  ============================  ==============================================
``clk``       10 ns or 9.5 ns (func, by     everything except the ring framing
              grade), 40 ns (shift)
``ring_clk``  40 ns                         ring framing and its half of the crossing
============  ============================  ==============================================

The two clocks are asynchronous. The only crossing is the register ring's four-phase handshake, which carries held
data with two-flop synchronized request and acknowledge (see the interface document, section "Register ring"). The
core side's busy flag is also synchronized back to the ring side.

Each domain has an asynchronous active-low reset (``rst_n``, ``ring_rst_n``), asserted asynchronously and released
through ``slc_reset_sync`` after two ``clk`` or ``ring_clk`` edges. A reset of one domain alone does the following.

``rst_n``
   Every queue, fill, write-through buffer entry and AXI transaction is dropped without a response, and every clk
   register returns to its reset value. ``rst_n`` is also the reset of the AXI link, so the memory side must reset
   with it. After release the tags are swept invalid, and no port takes a transfer until the sweep ends, about 515
   cycles after the release. The preload table keeps its contents. Until the first tick, the running partition is
   unknown: reads hit in any way and never allocate, budgets are not enforced and the preload engine is idle. The
   ring framing is not touched. A frame in flight waits (the chain is held during this sweep only) and is served
   after the sweep.

``ring_rst_n``
   The ring framing state and the request are dropped and ``ring_in_ready`` stays low until the synchronized
   release. The held frame payload, which has no reset, and the core domain are unchanged. A request that the core
   side has already caught is still performed from the held payload. The ring side raises no new request until the
   core side is idle again, not only until the acknowledge is low, so that the old response is never taken for the
   next frame.

There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift``, both are 1, both clocks run at
25 MHz, every clock gate is forced open and the reset synchronizers pass the raw reset.

Clock gating and the idle budget
================================

Idle standard-cell power, with the clock running and no traffic or preload work for a whole window, must be at most
15% of full load. The clock gates therefore sit high in the ``clk`` tree, one for each of the following: each port
front end, each bank (with the clock pins of its six macros), the preload engine (with the table macro), and the AXI
master with the write-through buffer (``u_axi_clock_gate`` in the top level). A gate high in the tree gets its clock
about 3 ns before the flops that it feeds, so every enable is an or of flops with at most a few gates, and no
enable waits for the arbitration.

A port's gate opens from ``req_valid`` in the same cycle, so gating adds no latency. ``req_valid`` meets a single or
gate there, with ``awake``, a flop on the free clock that holds whether the port had a request not yet answered or
``req_valid`` high in the cycle before. A port's state only moves after an accepted request, and the request
opens the gate in its own cycle, so the flop a cycle late is enough. ``req_ready`` is a flop on the free clock, so
that it follows ``port_open`` while the gate is shut. ``awake`` is 1 in reset, which keeps the gate open while the
reset is low.

A bank's gate opens while a registered offer of any client names that bank, during the tag sweep, for a chain
access, for the preload engine's mark clear and for the other bank's ECC events. Bank 0 also stays open while
ECC_INJECT holds a mode, so that bank 1 can clear it. The offer stands in for the grant, which comes too late, and
opens the gate in a few cycles where the arbiter then grants another bank. The bank's own busy state, an or of
about 25 flops, comes in through ``awake``, a flop on the free clock that holds whether the bank was busy or one of
the terms above was set in the cycle before. The bank's state only moves in cycles when its gate is open, so it
never turns busy without such a cycle. Like a port's, the bank's ``awake`` is 1 in reset. The AXI master's
gate opens while the buffer or the master is busy, which covers a booked write response until its grant.

About 1,400 flops stay on the ungated clock: the arbiter's 768 budget bits and its live counters, the partition unit
with its timer registers and period counter, and the ring bridge's core side. The crossbar holds no flops. In an idle
window the timer registers and the period counter still toggle every cycle. The gated units hold by far most of the
flops (19,651 registers in all at ``QUEUE_DEPTH`` 8), so the ungated flops are under a tenth of the total, which
leaves room under the 15% figure for the clock tree's root. The figure is to be measured by a power script on the
testbench's ``idle`` run, which prints the start and end of its idle window.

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
estimate. All thirteen are placed unrotated (R0, or mirrored in x or y), so that their data buses lie along their
long edges. In R0 the pins fall on the edges as follows.

===============  ===================================================  ===========  ===========
Edge             Pins                                                 Data macro   Tag macro
                                                                      wires        wires
===============  ===================================================  ===========  ===========
south (write)    ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]`` or   40           74
                 ``addr0[0]``, part of ``addr1``, ``clk0`` (tag)
north (read)     ``dout1``, ``addr1[1:0]`` or ``addr1[0]``, ``clk1``  35           34
west end         rest of ``addr0``, ``csb0``, ``web0``, ``clk0``      10           9
east end         rest of ``addr1``, ``csb1``                          6            4
===============  ===================================================  ===========  ===========

Port 0 read data of a data macro is not used. The tag macro is read on both ports, so its south edge carries
``dout0`` as well. The data pins are on met4 and the end pins on met3.

Wire counts
-----------

The arrangement is chosen from a count of the wires between the units of the synthesized netlist, before any
placement (``make counts``, run record ``31_floorplan_arrangements``). Each net counts once from its driver's unit to
every other unit, macro edge or die side that it reaches. The largest bundles are these.

=================================================  ======
Bundle                                             Wires
=================================================  ======
write-through buffer to AXI master                 1,382
core front ends to crossbar, and back              1,224
DMA front end to crossbar, and back                619
crossbar to each bank, and back                    790
each bank to its macros, and back                  526
crossbar to write-through buffer, and back         275
AXI master to the AXI pins, and back               350
AXI master to each bank                            133
each bank to the write-through buffer              111
=================================================  ======

The crossbar (the top level's cells) is the hub: the front ends, the banks and the write-through buffer all meet
there. Since the front ends must lie under their pins in the north strip, 1,843 wires join the strip to the crossbar
and 1,584 join the crossbar to the banks. In the first plan's two rows of six rotated macros the second group
crosses the top row, whose channels have 540 um in all. At the 55% outline only 355 um are left for those
channels, and the trial route of that arrangement overflowed by 106,051 tracks.

Arrangement
-----------

The macros stand in three columns of four rows, unrotated, and the logic that the buses join lies in a corridor
between the second and the third column. The front ends fill the north strip, the crossbar and the arbiter sit at
the head of the corridor below it, bank 0's logic in the upper half of the corridor and bank 1's in the lower half,
and the write-through buffer and the AXI master at its foot, over the AXI pins. No bus between the front ends, the
crossbar, the banks and the AXI master crosses a row of macros.

=============================  ====================================================================================
Region                         Contents
=============================  ====================================================================================
North strip                    core front ends 0 to 3 from west to east under their pins, the DMA front end at the
                               east end, the ring bridge at the west end
Column A (west), rows 0 to 3   data macros 0 and 3 of bank 1, data macros 3 and 0 of bank 0, from the south
Column B, rows 0 to 3          bank 1's tag, data macros 4 of bank 1 and of bank 0, bank 0's tag
Column C (east), rows 0 to 3   data macros 2 and 1 of bank 1, data macros 1 and 2 of bank 0
Corridor                       crossbar and arbiter at the head, bank 0's compare, ECC, fill entries, pending-update
                               table and write port logic, then bank 1's with the clock gates of the banks, and at
                               the foot the write-through buffer, the AXI master, the partition unit and the preload
                               engine beside the table macro
Row gaps and south channel     the macros' data wires, with the read capture and write data registers that
                               legalization puts there
=============================  ====================================================================================

Every macro writes from its south edge and reads to its north edge, so a row gap carries the read data of the
macro below and the write data of the macro above. Columns A and B are in R0, so that the read port's address end
(east) faces the corridor; column C is mirrored (MY) for the same reason. The tags, 203 um narrower than a data
macro, take column B's top and bottom slots against the column gap, which widens the corridor by 203 um at its head,
where the crossbar's buses come down, and at its foot. The bottom tag is mirrored (MX) so that its south edge carries
only its 32 read wires into the south channel. The table macro stands at the foot of the corridor, 40 um east of the
bottom tag, so that the corridor keeps 408 um beside it, down to the AXI pins, in one stretch.

Macros carry 5 um halos, and row tops are put 0.8 um above a multiple of 6.9 um, where sky130 SRAM rows were seen to
route. The edge channels and the column gap carry only the macros' address wires and are closed to cells. The row
gaps and the south channel are closed to global placement, so that only legalization and repair put cells there:
left open, a bank's logic spread into the gaps and drew its buses along them to the corridor, where they
overflowed. The macros' Liberty sets a 0.04 ns slew limit on the address and mask pins that no driver meets, so
these pins are listed, with that reason, as macro pins whose transition is bounded by the constraints instead.

Outline at RTL freeze
---------------------

The outline is the 4:3 rectangle at 55% utilization, fixed from the synthesized area of the frozen RTL. Utilization
is standard-cell area, without taps, fill and decap, over the core area less the macros and their halos. The frozen
RTL's layout had 1.401 mm2 of cells at placement (trial t12), and the macros with their 5 um halos take 3.555 mm2,
so 55% needs

   1.401 mm2 / 0.55 + 3.555 mm2 = 6.102 mm2 of core,

which as a 4:3 rectangle with 5 um margins is a die of 2864 x 2148 um (6.152 mm2). The columns fill its width and
height as follows.

Width. Three data macros (3 x 683.1 = 2049.3 um), 20 um edge channels at the two ends, which hold the macros' end
pins, and a 40 um gap between columns A and B leave 2854 - 2049.3 - 80 = 725 um for the corridor, 928 um at its head
and foot.

Height. The south channel (27.8 um), four rows (4 x 416.54 = 1666.2 um) and three row gaps (45.8 um each) leave
304.4 um for the north strip, once the row tops are put on the 6.9 um grid. The strip then holds the five front
ends (0.55 mm2 before scan, 0.67 mm2 placed) at 77%.

The row gaps are the narrowest channels that carry a macro's data. A gap carries, for each of columns A and B, the
read data of the macro below and the write data of the macro above (36 + 32 wires), plus the end pins of column A;
that is about 160 wires at the corridor's edge, against 198 horizontal tracks in 45.8 um, which leaves no room for
cells, hence the placement blockage. The floorplan check holds the placed layout to the 55% target in a band of 53
to 57%.

Spare cells
-----------

Revision A carries spare cells in its base layers, so that a later change of function or a late repair needs new
metal only (section `Metal-only ECO`_). Spares are cells kept for such a change. They are not logic added to reach
a size or a utilization: their count and area are reported apart from the logic's, and the utilization is given
with them and without them.

Types. The types are those that a late fix of this design is made of: the gates of a compare or a select, two
buffer strengths for long wires, a delay cell for a hold repair, the design's own scan flop with reset, and an
antenna diode, since a metal-only change cannot add one. The gates are the kit's 2x drives. At the slow corner,
with the slew limit of 0.75 ns, a 2x NOR2, AOI21 or OAI21 drives about 170 um of wire, a 2x NAND2 or INV about
430 um, a 4x buffer about 750 um, an 8x buffer over 1 mm, and a 1x scan flop's output only about 265 um.

==================  ==================================  ==========  ======  ====================================
Function            Cell                                Revision B  Total   Use
==================  ==================================  ==========  ======  ====================================
INV                 ``sky130_fd_sc_hd__inv_2``          19          58      any polarity
NAND2               ``sky130_fd_sc_hd__nand2_2``        12          45      compare, decode
NOR2                ``sky130_fd_sc_hd__nor2_2``         13          45      compare, decode
AOI21               ``sky130_fd_sc_hd__a21oi_2``        13          45      carry and compare chains
OAI21               ``sky130_fd_sc_hd__o21ai_2``        10          38      carry and compare chains
MUX2                ``sky130_fd_sc_hd__mux2_2``         0           23      a select in a data path
XNOR2               ``sky130_fd_sc_hd__xnor2_2``        0           23      equality, parity (ECC)
BUF                 ``sky130_fd_sc_hd__buf_4``          10          46      a wire of up to about 400 um
BUF, strong         ``sky130_fd_sc_hd__buf_8``          20          46      a wire of up to 1 mm
DELAY               ``sky130_fd_sc_hd__dlygate4sd3_1``  0           26      hold repair, about 0.5 ns
Scan flop, reset    ``sky130_fd_sc_hd__sdfrtp_1``       0           23      a new register or pipeline stage
Antenna diode       ``sky130_fd_sc_hd__diode_2``        0           22      an input at the end of a long wire
==================  ==================================  ==========  ======  ====================================

Count. Revision B's comparator, synthesized onto these types alone to its budget (section `Metal-only ECO`_), is 67
gates: 19 INV, 12 NAND2, 13 NOR2, 13 AOI21 and 10 OAI21. It stands as one block in the pool beside the 24
cycles-left registers. On the first global placement the 16 remaining-count registers lie about 450 um away (the
count at x 1790, y 369 um, the cycles left at x 2066, y 535 um), so each of their bits reaches the block through an
8x buffer beside its register, the cycles-left registers with a 1x output (four on this layout) through a 4x
buffer, and the flag register, about 670 um north-west of the block, is reached through two 8x buffers, one in
the block and one beside the flag. The repair rounds (section `Metal-only ECO`_) may take a few more buffers; on
the release layout they took two 8x buffers of the block. The table's column for revision B counts them all. Each type's total is at least twice what revision B takes, so that one further fix of the same size finds
every type on the die after revision B has used its own. Near the foot of the corridor, that second fix finds its
gates spread over the count's pool, bank 1's write-port pool and three general clusters rather than in one block,
so it would need buffers between them. Beside each of the 24 cycles-left registers stands one more 8x buffer,
because those registers spread with the placement, and on the first layout of release 1.3 one of them stood 400 um
from the pool with no spare buffer within 200 um. In all there are 464 spares and 86 tie cells, one for every 16
tied inputs or fewer in each cluster.

Places. The spares stand in clusters, found by query on the first global placement, which the scan chains are then
stitched on:

==========================  ======  ==================================================================================
Cluster                     Number  Contents
==========================  ======  ==================================================================================
General                     16      one of each type but the diode (11 cells) and two ties. The placed standard
                                    cells, sorted into four bands of equal count by height and each band into four
                                    groups by width, give 16 groups of equal cell count, and each cluster stands at
                                    its group's cell-weighted centre.
Comparator pool             1       the whole comparator with about 25% to spare: 24 INV, 15 NAND2, 17 NOR2,
                                    17 AOI21, 13 OAI21, 2 each of MUX2, XNOR2, delay and flop, 16 4x and 6 8x
                                    buffers and 8 diodes, at the centre of the partition unit's cycles-left registers
Count pool                  1       18 8x buffers for the count's bits, and 8 INV, 6 NAND2, 6 NOR2, 6 AOI21,
                                    5 OAI21, one each of MUX2, XNOR2, delay and flop, 4 4x buffers and 8 diodes, at
                                    the centre of the preload engine's remaining-count registers
Flag pool                   1       2 INV, 2 4x and 2 8x buffers, a delay cell and 2 diodes, at the flag register
                                    ``fill_urgent``, so that the long wire from the comparator can end on a buffer
Write-port pools            2       4 INV, 4 NAND2, 3 NOR2, 3 AOI21, 2 OAI21, 2 MUX2, 2 XNOR2, 4 4x and 2 8x
                                    buffers, 3 delay cells, 2 flops and 2 diodes, at the centre of each bank's
                                    write-command registers, where the flag's priority acts
Register buffers            24      one 8x buffer and a tie at each cycles-left register
==========================  ======  ==================================================================================

A cluster's point must lie on rows and outside every placement blockage (the closed channels, the row gaps and the
south channel), every macro halo and the 40 um slot between the bottom tag and the table at the corridor's foot,
which is over the 70% channel rule already. A point that is not is moved to the nearest that is. The cells are set
out from that point on every second row and every 18 sites, so that the logic keeps about half of the block's area
and revision B's wires find tracks on met1 to met3, and the detailed placement legalizes them with the rest. Set
out side by side, the comparator's pool left the change's router four markers (run record ``40_metal_only_eco``).

Connections. Every input of a spare gate, buffer, delay cell or diode is tied low through its cluster's tie cells,
and every output is left open. These spares and their tie cells and nets are set dont_touch, so that no repair
resizes or removes them. A spare flop takes its data input from a tie, and its clock and reset from the nets of the
nearest register with a reset, behind the same clock gate if that register has one, before the tree is built. The
tree builder then hangs it on a leaf of that register's branch, and every spare flop landed on ``clk``. On the
port's own net instead, the spare flops spread over the die lengthened the ungated branch and, balanced against it,
the gated ones, to a mean latency of 5.567 ns at ss against the target of 5.5 ns. A spare flop's scan enable is
``scan_en``, and it joins the chains of its clock when they are stitched, never as the last flop of a chain, since a
later change may make it a synchronizer's first stage. Spare flops are not set dont_touch, because the tree builder
does not connect a dont_touch flop. A later fix that uses a spare flop therefore changes neither the tree nor the
chains.

Cost. The spares take 4,212 um2 and their ties 232 um2, 0.33% of the 1.350 mm2 of placed cells, so utilization rises
from 53.0% without them to 53.2% with them, within the band of 53 to 57%. Their inputs load only tie cells and their
outputs nothing. The 23 spare flops are about 0.1% of the registers, so they add little to the clock tree's load and
the idle power. The pools displace the logic that the global placement put at their points, the comparator pool
most, with 124 cells and about 1,000 um2 over about 95 by 65 um. The placed slack and the clock tree's latency on
this placement are compared with release 1.0's in the run record ``39_spare_cells``.

Proofs. The spare flops are registers that the RTL does not have. In functional mode their outputs reach only the
scan inputs of other flops, which ``scan_en`` at 0 deselects, or a scan output, which is not compared, so no output
or register of the RTL depends on them, and their next state is the tie's 0. The unused spare gates have tied
inputs and open outputs. The equivalence checks (``make equivalence`` and sign-off's equivalence items) run with
them in; a spare that a check cannot pair or leave out is listed with its reason in the closure notes.

Clock tree
==========

``clk`` enters on the west edge at the middle row gap (y about 935 um), so that its root lies between the north
strip and the foot of the corridor. The farthest registers, in the DMA front end at the north-east corner, are
about 4,100 um of wire away, and the foot about 2,850 um. The tree builder balances the registers to within
0.4 ns under each of its buffers. Ahead of it, every clock gate is moved to the centre of the registers that it
feeds, so that its branch is short, except the five port gates: each of those stands with its enable logic beside
its port's ``req_valid`` pin, because the enable comes from that pin late in the cycle. ``ring_clk`` enters on the
west edge of the north strip beside the ring bridge, which holds nearly all its registers.

The targets below bound the clock's share of the timing budget. Sign-off derates every clock path by 5%, and only
the part that two registers share is credited back, so a register reached 5.5 ns after the port, through a shared
trunk of about 2.5 ns, costs up to 0.3 ns of setup on a path to a register on another branch, which is all of the
0.3 ns setup uncertainty. Skew is the spread of the registers' latencies across the whole clock; the ring clock,
with under 100 registers in one corner, needs only a short tree. ``make check-clock-tree`` measures both figures on
the final layout at the slow and the fast corner, with the latency of a clock pin taken midway between its early
and late arrival, without the derate. Macro clock pins, whose timing rests on the typical view, are reported but
not held to these targets.

============  ======  ==============================  ======================
Clock         Corner  Mean register latency, at most  Register skew, at most
============  ======  ==============================  ======================
``clk``       ss      5.5 ns                          0.8 ns
``clk``       ff      2.5 ns                          0.4 ns
``ring_clk``  ss      3.0 ns                          0.3 ns
``ring_clk``  ff      1.5 ns                          0.15 ns
============  ======  ==============================  ======================

Speed grades
============

The part is sorted by speed into two grades on one layout per revision. At the 105 MHz grade the core clock runs at
9.5 ns; the corner (ss, 1.60 V, 100 C for setup, ff too for hold), the 0.3 ns setup and 50 ps hold uncertainty and
the 5% derate are those of the 100 MHz grade. The SoC's other blocks speed up with the core clock, so every ``clk``
port budget keeps its share of the period. The ring clock (40 ns) and scan shift (25 MHz) do not change.

==========================  ==================  ==================  ====================================
Item                        100 MHz             105 MHz             Constraints
==========================  ==================  ==================  ====================================
``clk`` period, ``func``    10 ns               9.5 ns              ``func.sdc``, ``func_fast.sdc``
core ports in / out         4.0 / 4.5 ns        3.8 / 4.275 ns      40% / 45% of the period
DMA in / out                5.0 / 5.0 ns        4.75 / 4.75 ns      50% / 50%
AXI4 in / out               5.5 / 5.5 ns        5.225 / 5.225 ns    55% / 55%
timer in                    5.0 ns              4.75 ns             50%
ring ports, scan shift      16 / 16 ns          16 / 16 ns          ``ring_clk`` and shift at 40 ns
==========================  ==================  ==================  ====================================

Both functional files set the period and source ``constraints/func_common.sdc``, which gives each budget as its
share of the period, so that the two grades cannot drift apart. ``shift.sdc`` serves both grades.

Levels and layouts
------------------

==================  ================================  ==========================
Level               Layout                            Grade
==================  ================================  ==========================
``slc``             revision A (``build/slc``)        100 MHz, ``func.sdc``
``slc_fast``        revision A (``build/slc``)        105 MHz, ``func_fast.sdc``
``slc_eco``         revision B (``build/slc_eco``)    100 MHz, ``func.sdc``
``slc_fast_eco``    revision B (``build/slc_eco``)    105 MHz, ``func_fast.sdc``
==================  ================================  ==========================

The flow closes revision A at the faster grade: synthesis, placement, the tree, every repair and the closing
rounds' sign-off probes read ``func_fast.sdc``. A layout that meets 9.5 ns meets 10 ns as well, since at 10 ns a
register path gains 0.5 ns, a half-period path 0.25 ns and a port path 5% of what its budget leaves, while hold
paths do not change. Revision B is the metal-only ECO on that layout, as before. ``slc_fast.toml`` and
``slc_fast_eco.toml`` are written by ``scripts/grade_configs.py`` from ``slc.toml`` and ``slc_eco.toml`` and differ
only in their limits and their functional SDC.

Budgets at 9.5 ns
-----------------

Register to register
   9.5 ns less 0.3 ns of uncertainty leaves 9.2 ns. The 5% derate on the clock paths that two registers do not
   share costs up to about 0.3 ns between branches (section `Clock tree`_), so about 8.9 ns remain for the clock
   to output, the logic, the wires and the setup. At 10 ns that was 9.4 ns.

SRAM read, half a period
   The macros give read data after the falling edge, so a read path runs from the falling edge at 4.75 ns to the
   register beside the pins at the next rising edge. The macro's output delay is 0.38 to 0.53 ns in its typical
   view, and sign-off raises it by the 10% derate of ``slc_common.sdc``, so about 3.6 ns remain for the wire, the
   2:1 select and the register's setup, 0.25 ns less than at 10 ns.

SRAM address, data, mask and control
   The macros take these at the rising edge, so these are register paths of a whole period, with the macro's
   setup from its typical view under the same 10% derate.

Ports
   The SoC takes its share, and the block has the rest of the period, less the uncertainty: 5.7 ns for a core
   input (5.225 ns for a core output), 4.75 ns for DMA and timer inputs and DMA outputs, and 4.275 ns for AXI
   inputs and outputs, each counted from the tree's mean arrival at the block's flops. A port clock gate's enable
   has less: the gate takes its clock about 3 ns before the registers' mean, so ``req_valid`` must reach it within
   about 2.4 ns of the pin at 9.5 ns. The port gates therefore stand beside their ``req_valid`` pins and are held
   there while the tree is built (section `Clock tree`_).

Clock tree
   The targets of section `Clock tree`_ hold at both grades. The tree's ss latency counts against both grades in
   the same way, through the derate on the unshared part of the clock paths; every 0.1 ns of extra latency on a
   branch costs about 5 ps of setup there.

Every slack of a path through a macro rests on the macros' typical-only views and is an estimate. The results at
each grade, by path class, are in the run records named in section `Results`_.

Power grid and IR drop
======================

Signals use met1 to met4. The grid has met4 straps over the logic and met5 straps over the whole core. An
unrotated macro's met4 supply ring runs up its two ends, so every met5 strap that crosses the macro meets both its
supplies and connects by vias. Every macro supply pin (``vccd1``, ``vssd1``) is reached from the grid.

The static drop is at most 3% of the supply on each rail, which is 54 mV on 1.80 V at the typical corner where it
is judged. Every macro is taken at 8 mW, 104 mW for the 13, or about 58 mA on each rail, and the standard-cell power of the
workload run comes on top. The 3% is
the whole share of this level. The SoC grid above adds its own drop up to the block pins, and the integration notes
(Barbacena-SLC integration notes, section "Power") give the SoC its side of that budget.

Revision B
==========

The ECO changes only the priority at each bank's write port. In revision B, once the remaining preload line count
times four is at least the registered cycles left in the window, preload fills rank above demand writes, and demand
writes wait in their queues. In revision A each bank already has a ``preload_first`` input to its write port
selector, driven by the flag register ``fill_urgent`` of ``slc_preload``, which revision A holds at 0. The register
is kept in the netlist, so the selector logic behind it survives synthesis and the ECO only drives the flag's input.
The preload engine already keeps the remaining count and the registered cycles left for status (PRELOAD_LEFT,
PRELOAD_MARGIN), so the ECO adds one comparator in front of ``fill_urgent`` and no flop.

Urgency flag
------------

The flag is registered on ``clk`` from the remaining count of ``u_preload`` (16 bits) and the registered cycles left,
which is the 24-bit register ``cycles_left`` of ``u_part`` that also feeds PRELOAD_MARGIN::

    fill_urgent <= ({remaining, 2'b00} >= cycles_left)

The flag follows the count and the registered cycles left one cycle later. For example, with 5 lines left the flag
rises in the cycle after the registered cycles left reach 20. Once set, it stays set while the engine takes four
cycles or more per line, which it always does with one lookup in flight (about nine), and it falls once the last
line's fill entry is freed and the count reaches 0.

We keep the rule exactly as written also for a count of 0, with no separate test of the count. The flag is then
set only while the registered cycles left are 0. This changes nothing at the write ports, because the count is 0
only when no preload fill entry is active: it counts every line of the list until the line is found, skipped or
its fill entry freed. Leaving out the test of the count saves a 16-input OR in the ECO.

ECO
---

The macros, power grid and clock tree stay frozen. At most 300 cells may be added or moved, and new flops join
existing clock leaves and scan chains. The ECO is a script on the routed ``slc`` database, with its RTL and
testbench changes as patches in ``eco/``, and ``slc_eco`` is signed off at the same limits as ``slc``. It waits for
the system integrator's approval, because it can delay the running partition's late writes, so both revisions ship.

The patched RTL puts the comparator into a module of its own, ``slc_urgent_compare``, and is synthesized whole for
equivalence and sign-off. In release 1.0 the ECO copied the comparator's cells into the routed database as new
cells, with a buffer beside each of its 40 input registers and repeaters to the flag: 93 cells added, none moved
(run record ``38_release``). From release 1.1 it is a change in metal only, as follows.

Metal-only ECO
--------------

Revision B changes metal only, so that both revisions share every base mask and the approval can come after the
base layers are taped out. It uses the spare cells of revision A (section `Spare cells`_) and adds, removes, moves
or resizes no cell.

1. The comparator is synthesized alone onto the types of the spare gates and buffers, every other cell of the kit
   barred, to the budget of ``eco/urgent_compare.sdc``: 67 gates.
2. The comparator stands as one block, so that none of its own nets runs far. The ECO script finds the spare
   clusters by query, and takes the one nearest the centre of the 40 input registers, within 500 um, that holds
   every gate of the cone. Each gate takes the free spare of its type nearest that cluster's centre. The script
   stops with a plain message, naming the clusters in reach and the types that each lacks, when no cluster holds
   the cone, and likewise for a buffer with no free spare within 500 um.
3. A register reaches the block through a spare buffer within 120 um of it when its wire to the farthest gate would
   pass 200 um, or when its output is a 1x drive, which reaches only about 265 um within the slew limit and
   already carries revision A's loads: an 8x buffer beyond 300 um, which gives the 16 count bits theirs in the
   count's pool, and a 4x buffer, or an 8x one where no 4x one is near, below. Where no free buffer lies within
   120 um, one within 200 um serves, still inside the 1x output's reach. An output more than 400 um from the
   flag gets an 8x spare buffer of the block and one of the flag's pool, whose input, larger than the flag's,
   keeps the long wire within the antenna rule.
4. Only connections change: each used spare's inputs leave their tie net, the flag's D input leaves its tie cell,
   which stays in place with its output unloaded, and the spares' pins join the comparator's nets.
5. The changed nets are the comparator's own nets, the Q nets of the 40 input registers, the flag's D net and the
   tie nets that lost a pin. They are routed on met1 to met3 with every other net held: in a scratch session from
   the DEF, every other net is made special, with its routed shapes as special wires, so that the router cannot
   move it, and the router may cure antennas with metal only. The changed nets' wiring is then spliced into the
   edited DEF. via3, met4, via4 and met5 stay unchanged, besides the base layers. The local interconnect changes
   only by the li1 pads of the contacts at the spares' pins, so the change takes new masks for li1, mcon, met1,
   via, met2, via2 and met3.
6. Revision A prepares for this. It routes the 40 Q nets, the flag's D net and every spare tie net on met1 to met3,
   so that they can be routed again without touching met4, and the script stops if a changed net has wiring on
   met4. It keeps met1 clear over every spare gate's output, so that the held wires cannot shut it in, and it
   leaves a third of the met1 to met3 tracks free over the comparator's pool and the count's pool, where the
   change's nets must find their way among held wires.
7. Any slew, hold or setup miss of the change is repaired with further spares and wires only. The changed nets
   are extracted, and each one with a pin over 90% of the slew limit is driven through a spare buffer within 80 um
   of its driver and routed again in the same way, in up to two rounds. An antenna miss would take a spare diode.
8. The frozen check of ``slc_eco`` keeps ``base_layers`` and names the unchanged layers, and the change stays within
   the goal of 300 cells added or moved, with none added or moved.

The testbench shows the new priority in the ``preload`` run of revision B. Two demand fills and two preload fills
of bank 0 arrive on four cycles in a row while a core writes a cached word of that bank and another core reads it
back. Each timing runs once in a long window, with the flag clear, and once in a window that has run out, with the
flag set. At some timings the read is replayed only with the flag set, because the demand write waits in the
queue while the preload fills are written. The read must never be faster with the flag set, and must be slower at
one timing at least. Revision A fails that case, as the flag never rises there.

Results
=======

The figures below come from named runs. A figure whose run has not been made is marked as not yet measured.

Synthesis by queue depth
------------------------

Queue depth moves the size most, because every port holds ``QUEUE_DEPTH`` request entries and their responses. The
counts are of synthesized cells with all 13 macros, before scan and layout.

===========  ========  ===============================================================
Queue depth  Cells     Run
===========  ========  ===============================================================
8            53,014    ``00_synthesis``, an earlier RTL run at depth 8
10           58,096    trial synthesis of an earlier RTL, which gave 53,182 at depth 8
                       and 62,395 at depth 12
12           62,052    ``00_synthesis``, the RTL before the timing changes of run 16
12           60,922    the frozen RTL, sign-off's size check in run 36
12           63,187    the RTL of release 1.2, synthesized at 9.5 ns (runs 43b and 44)
12           60,352    the RTL of release 1.4, synthesized at 9.5 ns (run 48)
===========  ========  ===============================================================

The planned size was about 80,000 cells. As built, the design has 60,352 synthesized cells at ``QUEUE_DEPTH`` 12,
the top of its accepted range, and so stands about 25% under the plan. Nothing was padded to reach the estimate
and no function was cut to fall below it. The ports' mends of releases 1.3 and 1.4 took out their set compares
and the reservation's other-bank release. The layout adds scan, the spares, the clock tree and repair buffers,
which brought 94,359 placed cells and 1.392 mm2 of cell area in run 48.

The cells of each unit in the synthesis of release 1.4's RTL at 9.5 ns, as the flow's ``make synth`` reports them
(``reports/synth/units.txt``, written by ``flow/unit_cells.py``), are as follows.

=====================  ========  ======
Unit                   Cells     Macros
=====================  ========  ======
``u_bank0``            9,918     6
``u_bank1``            9,710     6
``u_dma_fe``           7,246
``u_arb``              5,084
``u_core0_fe``         4,968
``u_core1_fe``         4,968
``u_core2_fe``         4,968
``u_core3_fe``         4,968
``u_wtb``              2,886
top level              2,774
``u_axi``              1,454
``u_preload``          655       1
``u_part``             441
``u_ring``             300
``u_axi_clock_gate``   10
``u_reset_sync``       2
Total                  60,352    13
=====================  ========  ======

Other figures
-------------

=======================================  ==============================================  ======================
Figure                                   Run                                             Value
=======================================  ==============================================  ======================
Hit latency, uncontended                 testbench ``workload`` run                      9 cycles (limit 9)
Peak hits over both banks                testbench ``workload`` run                      1.000 lines per cycle
One port streaming hits                  testbench ``workload`` run                      0.500 lines per cycle
Requests accepted with responses held    testbench ``workload`` run                      12
One port streaming hits, depths 2 to 5   ``port_rate`` test, ``sim-depth`` builds        0.222, 0.333, 0.444,
                                                                                         0.500 lines per cycle
Die and utilization                      floorplan check on the placement of run 48      6.15 mm2, 52.9% (52.7%
                                                                                         without the spares)
Spare cells                              spare stage and floorplan check, run 48         464 and 86 ties,
                                                                                         4,895 um2 with the
                                                                                         ties
Idle power against full load             ``idle`` and ``workload`` runs on the final      6.4% (revision A)
                                         netlist, ``make check-idle-power``, run 48
Protocol models                          ``make model``, run 48                          no error, see
                                                                                         `Protocol models`_
=======================================  ==============================================  ======================

The testbench figures come from the RTL at ``QUEUE_DEPTH`` 12, seed 1, where all twelve runs pass, the tests
that follow eight of them included. The SRAM views are
typical only, so every timing and power figure that involves the macros is an estimate.
