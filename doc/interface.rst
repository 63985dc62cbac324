=======================
Barbacena-SLC interface
=======================

Barbacena-SLC is seen from outside as five request ports (four cores and a DMA engine), a timer input, one AXI4
master towards the memory controller, a byte-wide register ring, two clocks with their resets, and scan. Everything
runs on ``clk`` except the ring links, which run on ``ring_clk``. This document gives what the ports and registers
do, fully enough to verify the block from them. How the block does it is in the specification (Barbacena-SLC
specification).

Ports
=====

The delay column gives the SoC side's input delay for an input and output delay for an output, from the edge of the
port's clock, at the 100 MHz grade (``clk`` at 10 ns). In ``shift`` every port has 16 ns in and out. Every input is
driven by the equivalent of ``sky130_fd_sc_hd__buf_4`` and every output drives 10 fF, clocks and resets included.

The part comes in two speed grades on one layout. At the 105 MHz grade ``clk`` runs at 9.5 ns, and every ``clk`` port
budget keeps its share of the period, as the SoC's other blocks speed up with it:

==========================  ===========  ==================  ==================
Ports                       Share        100 MHz (10 ns)     105 MHz (9.5 ns)
==========================  ===========  ==================  ==================
core inputs / outputs       40% / 45%    4.0 / 4.5 ns        3.8 / 4.275 ns
DMA inputs / outputs        50% / 50%    5.0 / 5.0 ns        4.75 / 4.75 ns
AXI4 inputs / outputs       55% / 55%    5.5 / 5.5 ns        5.225 / 5.225 ns
timer inputs                50%          5.0 ns              4.75 ns
ring ports, scan shift      fixed        16 / 16 ns          16 / 16 ns
==========================  ===========  ==================  ==================

The ring clock (40 ns) and scan shift (25 MHz) are the same at both grades.

============================  ===  =====  ============  =========  ============================================================
Port                          Dir  Width  Clock         Delay ns   Notes
============================  ===  =====  ============  =========  ============================================================
``clk``                       in   1                               10 ns in ``func`` (9.5 ns at 105 MHz), 40 ns in ``shift``
``rst_n``                     in   1      async                    active low, also resets the AXI link
``ring_clk``                  in   1                               40 ns, asynchronous to ``clk``
``ring_rst_n``                in   1      async                    active low
``scan_en``, ``scan_mode``    in   1      ``clk``       16 / 16    0 in ``func``, 1 in ``shift``
``scan_in``                   in   17     both          16 / 16    [15:0] ``clk`` chains, [16] ``ring_clk`` chain
``scan_out``                  out  17     both          16 / 16    0 until the chains are stitched
``coreN_req_valid``           in   1      ``clk``       4.0        N = 0 to 3
``coreN_req_ready``           out  1      ``clk``       4.5
``coreN_req_write``           in   1      ``clk``       4.0        1 write, 0 read
``coreN_req_addr``            in   32     ``clk``       4.0        byte address, bits 1:0 ignored
``coreN_req_wdata``           in   32     ``clk``       4.0        the word at ``addr[3:2]``
``coreN_rsp_valid``           out  1      ``clk``       4.5
``coreN_rsp_ready``           in   1      ``clk``       4.0
``coreN_rsp_data``            out  128    ``clk``       4.5        word i at [32i+31:32i], byte k at [8k+7:8k]
``coreN_rsp_error``           out  1      ``clk``       4.5
``dma_req_*``, ``dma_rsp_*``              ``clk``       5.0 / 5.0  as a core port, but ``dma_req_wdata`` is 128 bits (a whole
                                                                   aligned line) and ``addr[3:0]`` is ignored
``tmr_tick``                  in   1      ``clk``       5.0        one-cycle pulse at each window boundary
``tmr_cycles_left``           in   24     ``clk``       5.0        cycles left in the current window
``tmr_next_part``             in   2      ``clk``       5.0        partition that runs from the next tick
``axi_*``                                 ``clk``       5.5 / 5.5  AXI4 master, listed below
``ring_in_valid``             in   1      ``ring_clk``  16
``ring_in_data``              in   8      ``ring_clk``  16
``ring_in_ready``             out  1      ``ring_clk``  16
``ring_out_valid``            out  1      ``ring_clk``  16
``ring_out_data``             out  8      ``ring_clk``  16
``ring_out_ready``            in   1      ``ring_clk``  16
============================  ===  =====  ============  =========  ============================================================

The AXI signals are ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``,
``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``, ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_arid[3:0]``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``,
``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arcache[3:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rid[3:0]``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]`` and ``axi_rlast``.

Pins are placed with the core ports on the north edge in core order (core 0 at the west), AXI on the south edge,
DMA and timer on the east edge, and ring, clocks, resets and scan on the west edge.

Request ports
=============

A request transfers at a rising edge of ``clk`` where ``req_valid`` and ``req_ready`` are both high, and a response
likewise with ``rsp_valid`` and ``rsp_ready``. Once high, ``rsp_valid`` holds with its data and error until the
response transfers. Every request, write included, gets exactly one response, and a port's responses come in its
request order.

``req_ready`` is low while ``rst_n`` is asserted, during the tag sweep after reset, during a region change (drain and
sweep), and while the port's request queue is full. While ``rsp_ready`` stays high, a port holds at most
``QUEUE_DEPTH`` requests (12 as built) accepted and not yet answered. An empty port accepts exactly ``QUEUE_DEPTH``
requests while its responses are held with ``rsp_ready`` low. When ``rsp_ready`` falls in a cycle in which a request
is accepted, the port may hold ``QUEUE_DEPTH`` + 1 until its responses transfer again. No port accepts a transfer
while the logic behind it is in reset.

An address is cacheable when its bits 31:26 equal REGION_BASE. The response depends on the kind of request.

======================  ======================================  ===============================  =====================
Request                 Response comes                          ``rsp_data``                     ``rsp_error``
======================  ======================================  ===============================  =====================
Cacheable read          on a hit after 9 cycles, on a miss      the line that holds the address  1 only if the miss's
                        after the line is fetched                                                RRESP is not OKAY
Cacheable write         once the write is in the write-through  0                                0
                        buffer (posted)
Non-cacheable read      after the single AXI read               the line from memory             RRESP is not OKAY
Non-cacheable write     after BRESP of the single AXI write     0                                BRESP is not OKAY
======================  ======================================  ===============================  =====================

When ``rsp_error`` is 1 for a read, ``rsp_data`` is don't-care. A core read hits only in its partition's way group
and a miss allocates there. A DMA read hits in any group and never allocates. A core write updates the copy in its
own group and invalidates every other matching way, and a DMA write invalidates every matching way. Writes never
allocate.

The hit latency, from the edge at which the request transfers to the edge at which ``rsp_valid`` is first sampled
high, is 9 cycles on an uncontended hit, which is the limit. Each port is granted at most once every two cycles,
so a port streaming hits alone with ``rsp_ready`` high sustains min(0.5, ``QUEUE_DEPTH`` / 9) lines per cycle (0.5
as built), and two ports on different banks together reach one line per cycle.

A port with a non-cacheable request outstanding accepts further requests into its queue but sends nothing else
until that request's response, and it sends a non-cacheable request only when nothing else from it is outstanding.
A port's write takes effect only once every older read of that port has its data, so its AXI write never goes out
before those reads' line reads have returned.

Ordering and visibility
-----------------------

Each port's requests take effect in its own order, so a read after a write of the same address from the same port
returns the written word, a read before a write of it does not, and a port's second read of a word returns the first
one's value or a later one. Between ports, the order of requests that are in flight together is free. Once a write's
response has transferred, every read accepted after that, from any port, returns that word or a later write's. Once
a read has returned a write's word, every read accepted after that response, from any port, returns that word or a
later one. These rules hold for every word of the returned line. A port's writes reach memory in the order it sent
them.

Timer
=====

The timer's inputs are registered once inside the block. At a ``tmr_tick`` the running partition becomes the
``tmr_next_part`` presented with the tick. The timer must then change ``tmr_next_part`` within one cycle and hold it
for the rest of the window, because the preload engine samples it two cycles after the tick. Until the first tick
after ``rst_n`` the running partition is unknown. Reads then hit in any way and never allocate (a miss is fetched
and answered without being installed), budgets are not enforced, and the preload engine stays idle.

A tick ends the preload walk in progress and starts a walk of the list of the partition that ``tmr_next_part`` names
for the rest of the window. A tick during the tag sweep after ``rst_n``, or during the drain or sweep of a region
change, has that list walked once the ports reopen. A region change abandons the walk in progress, so a tick that
comes before the REGION_BASE write is taken may have its walk abandoned.

At every tick, and at every budget period boundary, each client's budget counters reload from the running
partition's BUDGET registers. The budget period counter restarts at the tick.

AXI use
=======

================================  ================================================================================
Field                             Value
================================  ================================================================================
``axi_awlen``, ``axi_arlen``      0 (single beats), and ``axi_wlast`` is 1 on every beat
``axi_awsize``, ``axi_arsize``    3'b100 (16 bytes)
``axi_awburst``, ``axi_arburst``  2'b01 (INCR)
``axi_awaddr``, ``axi_araddr``    line aligned, bits 3:0 are 0
``axi_awcache``, ``axi_arcache``  4'b0011 cacheable, 4'b0000 non-cacheable
``axi_awprot``, ``axi_arprot``    3'b000
``axi_wstrb``                     the four strobes of the written word for a core write, all 16 for a DMA write
``axi_awid``                      0 for every write, so write responses return in order
``axi_arid``                      {0, bank, fill entry}, one ID for each outstanding read, so reads may return
                                  in any order
``axi_rready``, ``axi_bready``    0 from reset until the master's first use (a line read, a write or a register
                                  access), then 1, so R and B are never stalled
================================  ================================================================================

Every AXI output comes straight from a flop, and the payload of a channel is stable while its valid is high and its
ready low. Writes reach memory strictly in the order in which they entered the write-through buffer (8 entries). A
line read is never sent while a write of the same line waits for its write response. A write that enters the buffer
while a line read of its line has not returned is held until that read's data has come back, and so are the writes
behind it. ``rst_n`` resets both ends of the
link, so the memory side must drop its transactions with it.

Register ring
=============

Frames
------

A request frame is 7 bytes on ``ring_in``, one byte at each ``ring_clk`` edge with ``ring_in_valid`` and
``ring_in_ready`` both high.

====  ===============================================================
Byte  Contents
====  ===============================================================
0     command, bit 0 = 1 for a write and 0 for a read, other bits 0
1     register address bits 15:8
2     register address bits 7:0
3     data bits 31:24
4     data bits 23:16
5     data bits 15:8
6     data bits 7:0 (data is sent in reads too, and ignored)
====  ===============================================================

Each request frame gets one 5-byte response frame on ``ring_out``, one byte at each ``ring_clk`` edge with
``ring_out_valid`` and ``ring_out_ready`` both high. ``ring_out_valid`` holds with its byte until it transfers.

====  ===============================================================================================
Byte  Contents
====  ===============================================================================================
0     status, bit 0 = 1 when a register answered the address, bit 1 = 1 for a write, other bits 0
1..4  read data bits 31:24, 23:16, 15:8 and 7:0 (0 for a write and for an unanswered address)
====  ===============================================================================================

Frames are served one at a time. ``ring_in_ready`` is low during ``ring_rst_n`` and its synchronizer release, and
from the last byte of a frame until the last byte of its response has been sent. A write of a read-only register is
answered and changes nothing. A frame waits, with ``ring_in_ready`` low after its last byte, while ``rst_n`` is
asserted and while the tag sweep after it runs, and it is served when they end.

Registers
---------

Addresses are word addresses of 32-bit registers, and bits that are not listed read 0. RW1 means that any write
clears the register.

==============  ======================  ======  ==========  =============================================================
Address         Name                    Access  Reset       Fields
==============  ======================  ======  ==========  =============================================================
0x000           ID                      RO      0x534C4301  [31:0] constant
0x001           REGION_BASE             RW      0           [5:0] address bits 31:26 of the cacheable region, and a
                                                            write starts a region change
0x002           STATUS                  RO      see below   [0] region change or sweep busy, [1] preload busy,
                                                            [2] partition known, [5:4] running partition,
                                                            [7:6] next partition
0x003           BUDGET_PERIOD           RW      1024        [15:0] cycles per budget period, 0 acts as 65536
0x004 + p       WAY_MASK[p], p = 0..3   RW      0x3 << 2p   [7:0] ways owned by partition p
0x008           PRELOAD_MARGIN          RO      0           [23:0] registered cycles left when the last list was done,
                                                            [31] done, cleared when the engine starts a new list
0x009           PRELOAD_LEFT            RO      0           [15:0] remaining preload line count
0x00A           ECC_CORRECTED           RW1     0           [15:0] reads that needed a single-bit correction,
                                                            saturating at 0xFFFF
0x00B           ECC_UNCORRECTED         RW1     0           [15:0] reads that met a double-bit error, saturating at
                                                            0xFFFF
0x00C           ECC_INJECT              RW      0           [1:0] 1 inject a single error, 2 a double error, in the
                                                            next data write (3 acts as 1), cleared when used
0x00D           AXI_WRITE_ERRORS        RW1     0           [15:0] posted writes whose BRESP was not OKAY, saturating
0x040+8c+4b+p   BUDGET[c][b][p]         RW      0xFFFF      [15:0] slots per period of client c (0 to 5) in bank b
                                                            (0, 1) while partition p (0 to 3) runs
0x100 + i       PRELOAD_TABLE[i]        RW      unknown     [29:22] run length in lines (0 ends the list),
                                                            [21:0] start line (address bits 25:4), i = 0 to 255,
                                                            [31:30] stored and read back, not used
==============  ======================  ======  ==========  =============================================================

After reset, and until the first tick sets bit 2, STATUS shows running partition 0 and, in bits 7:6, the
``tmr_next_part`` that the timer presents.
The reset values of the way masks give partition 0 ways 0 and 1, partition 1 ways 2 and 3, and so on. A partition
whose way mask is 0 has every read miss, fetched and answered without install. Clients are numbered 0 to 3 for the
core ports, 4 for the DMA port and 5 for the preload engine. For example BUDGET[2][1][3], core 2 in bank 1 while
partition 3 runs, is at 0x040 + 16 + 4 + 3 = 0x057.

Partition p's preload list is PRELOAD_TABLE[64p] to PRELOAD_TABLE[64p+63], and it also ends after its last entry.
The table is a macro without a reset, so software must write every list that can be walked, at least up to its
ending entry, after power-up. A list entry
must not be written while the engine walks that list (STATUS bit 1 with that partition as next partition), because
the engine may read the entry in the same cycle.

Software rules
--------------

For the bandwidth guarantee, the six budgets of each bank and partition must sum to at most half of BUDGET_PERIOD.
The way masks of different partitions should not overlap. With overlapping masks every outcome below still holds,
but a preloaded line can be evicted by the running partition. A new BUDGET value is used from the next reload (period
boundary or tick), and a new way mask for the requests granted after the write. A new BUDGET_PERIOD applies at once
to the period in progress, so it should be written before the timer starts or early in a window, while the period
count is still below the new length.

Requests that meet
==================

This section gives the outcome wherever requests can meet on one address or resource, or says that the order is
free. Outcomes hold in both revisions. Revision B changes only the time at which demand writes and preload fills
take a bank's write port.

====================================  ============================================================================
Case                                  Outcome
====================================  ============================================================================
Two reads of a line, two ports        Both return the line, in an order that is free. When two core reads of one
                                      partition both miss, the line is fetched once, and the second read is
                                      answered after the first's fill.
Read and write of a word, two ports   When both are in flight together, the read returns the old or the new word,
                                      whichever the order falls. Once the write's response has transferred, reads
                                      accepted later return the new word.
Two writes of a word, two ports       When both are in flight together, cache and memory end with the same one of
                                      the two words, and which one is free.
Write then read, one port             The read returns the written word, also when fills or invalidations of that
                                      set are still pending.
Read then write, one port             The read returns the old value, also when the line is not cached. The write
                                      is sent only after the read's data has returned.
Write against a fill of its line      The write reaches memory in its order and the fill is not installed. The
                                      read that caused the fill returns the line from memory without the write's
                                      word, because the write is held in the buffer until the fill's data is back.
                                      The next read of the line fetches it again and returns the written word. The
                                      victim row never holds the new tag over old data.
Preload against a demand read         Both are answered from their own groups. The running partition's read never
                                      allocates in the next partition's group.
Preload fill against a demand write   The write wins, as for any fill. The preload line is not installed, but
                                      its line counts as finished, so PRELOAD_LEFT falls and the list can still
                                      finish with PRELOAD_MARGIN bit 31 set. The same holds for a preload fetch
                                      that gets an error response and for a line whose group has every way marked.
Preload and demand misses in a set    The preload engine never evicts a line that it found or loaded in its
                                      current walk. A demand miss never evicts a line of another partition's group.
DMA against a core                    A DMA read returns the line from any group. A DMA write invalidates every
                                      cached copy, so reads accepted after its response return the new line. A DMA
                                      write then a DMA read of the line returns the new line.
Tick in mid-traffic                   Every response stays correct. A request belongs to the partition running at
                                      its grant, so which requests near the tick allocate in the old group is
                                      free. Requests granted after the tick use the new partition's mask and
                                      budgets.
Region change in mid-traffic          Every port closes. Every request accepted before the close is answered under
                                      the old base, and whether a request offered near the write is accepted
                                      before the close is free. After the ports reopen, the new base applies and
                                      every line misses once. No data fetched for the old base is returned for the
                                      new one.
REGION_BASE written in a change       The block ends with the last value written. A write during the drain is
                                      taken by the change in progress, and a write during the sweep starts a
                                      second drain and sweep after it. The ports stay closed until the last sweep
                                      ends. Ring frames are served throughout.
Budget exhausted                      The client is served only in slots that no in-budget client wants until the
                                      next reload. Responses and their order are unchanged, and its replayed
                                      reads keep their place for the fill reservation.
Read replayed by other traffic        Writes of its line, other clients' misses in its bank or reads of a line
                                      being fetched may replay a read. A read of a client with a budget for its
                                      bank is still answered within a bound set by the memory latency and
                                      BUDGET_PERIOD, however small its budget and whatever the other clients send,
                                      while every other client keeps its budget. While it waits with slots left,
                                      other clients' misses in that bank may be replayed in their own slots, for
                                      about one memory latency at a time. A client with no slots left holds back
                                      no other client's misses. The port's later requests take effect after the
                                      replayed read, and a read looked up again behind it fetches its line once.
====================================  ============================================================================

Resets
======

==================================  ==============================================================================
Event                               Outcome
==================================  ==============================================================================
``rst_n`` in mid-traffic            Every ``req_ready`` and ``rsp_valid`` goes low, and every request not yet
                                    answered is dropped without a response. AXI valid outputs go low and
                                    outstanding AXI transactions are dropped. All clk registers take their reset
                                    values. The preload table keeps its contents. The ring framing is not touched.
First access after ``rst_n``        ``req_ready`` rises only when the tag sweep has ended. The first request is
                                    accepted normally. Every read then misses. Until the first tick the read is
                                    fetched and answered without install, and budgets are not enforced.
                                    REGION_BASE is 0, so addresses 0x0000_0000 to 0x03FF_FFFF are cacheable.
``ring_rst_n`` in mid-traffic       ``ring_in_ready`` and ``ring_out_valid`` go low and a partly received or
                                    partly sent frame is lost. A frame whose request had already been raised is
                                    performed exactly once or not at all, and gets no response. The core ports,
                                    the registers and the cache are unaffected.
First frame after ``ring_rst_n``    ``ring_in_ready`` rises after the synchronizer release. The next frame is
                                    served normally, once any access that the core side took before the reset has
                                    finished.
==================================  ==============================================================================

Errors
======

==================================  ==============================================================================
Event                               Outcome
==================================  ==============================================================================
Single-bit ECC error                The read returns correct data and ECC_CORRECTED counts one for the read,
                                    however many of its words were corrected. The stored row is not rewritten,
                                    so each later read of it counts again.
Double-bit ECC error                The read returns correct data from memory, ECC_UNCORRECTED counts one, and the
                                    way is invalidated. A core read with its partition known installs the line
                                    again. A DMA read does not.
ECC_INJECT = 1 or 2                 The next word or line write into the data macros (a demand write or a fill)
                                    stores data bit 0, or bits 0 and 1, of its first word inverted, and the
                                    register reads 0. For a fill the first word written is word 0. Memory always
                                    gets the correct data.
RRESP not OKAY on a miss            The read gets ``rsp_error`` = 1 and the line is not installed. A preload fetch
                                    that fails is dropped.
RRESP not OKAY, non-cacheable       The read gets ``rsp_error`` = 1.
BRESP not OKAY, posted write        AXI_WRITE_ERRORS counts one. The cached copy keeps the written word, so cache
                                    and memory may then disagree on that word.
BRESP not OKAY, non-cacheable       The write gets ``rsp_error`` = 1.
==================================  ==============================================================================
