Run 43: port order, round robin, replay bound, preload ticks and port rate
==========================================================================

Six defects were found at the block's ports with inputs that the interface allows, in both revisions and at
every queue depth. Each got a testbench test first, from the specification's rules, and each test failed on the
RTL of release 1.1. The RTL was then mended in the port, the arbiter, the banks and the preload engine. Every
figure below comes from the four-state simulator at seed 1 unless it names sign-off.

Tests before the mends
----------------------

The new tests run inside four of the bench's twelve runs (the sign-off bench takes twelve): ``port_rate`` after
``workload``, ``round_robin`` after ``budget``, ``preload_tick_read`` and ``preload_tick_pause`` after
``preload``, ``port_order`` and ``replay_bound`` after ``ordering``, each from a fresh reset. Each can also be
run alone by its name, which is how they were run on the old RTL (commit be711dc with the new testbench):

======================  ======  ===================================================================================
Test                    Errors  First failure on the old RTL
======================  ======  ===================================================================================
``port_order``          63      port 0 read 00380108 twice and got the written d1000044, then the older 2091b65a
``round_robin``         4       core 1's read of bank 1 had no response for 40 cycles while core 2 and the DMA port
                                streamed hits to the two banks; in the case of two cores on each bank, cores 1 and 3
``replay_bound``        15      with the DMA port reading X every 3 cycles (memory latency 46), core 0's read of X
                                had no response for 300 cycles
``preload_tick_read``   20      second tick 152 cycles after the first: 3 lines fetched that no list holds, the 3
                                listed lines fetched 0 times, PRELOAD_LEFT 0x3c
``preload_tick_pause``  8       tick 5 cycles after ``rst_n`` release: partition 1's list not walked 800 cycles after
                                the ports reopened, PRELOAD_MARGIN 0
``port_rate``           1       0.167 lines per cycle at ``QUEUE_DEPTH`` 2 against 0.222 (0.248, 0.336 and 0.418
                                at depths 3 to 5)
======================  ======  ===================================================================================

Mends
-----

Port
   When a read is replayed, every younger read of the port with the same bank and set (line bits 6:0) that has
   started looks up again after it, and those reads and new reads of the set wait until the replayed read is
   answered. A write waits behind older reads of its set. An entry is freed when its response is loaded into a
   response slot, ``req_ready`` counts a response that will leave because ``rsp_ready`` is high, and a busy port
   with nothing else on offer takes a cacheable read from the pins straight into its offer register. An entry
   then turns in nine cycles.

Arbiter
   One round-robin mask per bank, a client placed by the bank it asks for.

Replay token
   The banks report each read's decision a cycle late, and a fill whose memory read has waited 64 cycles behind
   the write-through buffer. A client whose read is replayed waits for the token, which goes round-robin to
   waiting clients in budget. While a client holds it, no other client gets a lookup in that bank, and the
   holder only its reads offered again.

Preload engine
   A tick or a region change drops the table read in flight. A region change abandons the list only when it
   starts, so a tick during the drain, the sweep or the sweep after reset has its list walked once the ports
   reopen.

First integration
-----------------

With the first version of the token, ``replay_bound`` still failed in two cases, and the arbiter's
``a_token_progress`` assertion (a hold of 1,023 cycles) fired three times:

::

    BENCH FAIL replay_bound: replay bound, DMA reads of X before the first tick, memory latency 45, core 0 reads X:
      port 0 has had port 0 read 003b02b0 accepted at cycle 1164 outstanding and no response for 300 cycles
    BENCH FAIL replay_bound: replay bound, core 0 miss behind four streams of bank 0 misses: port 0 has had port 0
      read 00a00280 accepted at cycle 22017 outstanding and no response for 400 cycles

A trace of the token showed the holder holding itself back. In the first case the DMA port held the token for its
replayed read of X (entry 2), and its own younger reads of X (entries 3 and 4), offered again between entry 2's
tries, took each freed fill entry first. In the second, core 2 held the token for entry 5 while its own new misses
to other sets took the fill entries that freed up, for about 100 cycles a hold. Two changes followed: a replayed
read goes first in its set at the port, and the holder may only look up reads offered again in the token's bank.
All eighteen tests then passed.

After
-----

================================  =======================  =======================
Figure                            Release 1.1 RTL          Mended RTL
================================  =======================  =======================
hit latency                       9 cycles                 9 cycles
port rate at depth 2, 3, 4, 5     0.167, 0.248, 0.336,     0.222, 0.333, 0.444,
                                  0.418                    0.500
port rate at depth 8, 12          0.500                    0.500
workload: port, peak, depth       0.500, 1.000, 12         0.500, 1.000, 12
synthesized cells at 9.5 ns       61,706                   62,651 (arbiter +977)
================================  =======================  =======================

Sign-off's function checks of ``slc`` passed on the mended RTL (``--only lock,design,bench,coverage,mutants``:
bench 16 items, coverage 3, mutants 2). Six mutants survived:

* 7 (an ECC check-bit term) and 102 (the arbiter's drain condition): those of release 1.0, with their reasons
  in ``runs/38_release.rst``.
* 99, ``ready_held_taken`` stuck at 0 in the DMA port: ``req_ready`` dropped for a cycle after each request taken
  while responses were held. The queue-depth test now also checks that held requests go in on consecutive
  cycles, which kills it (seen: "held request 1 accepted at cycle 3763, 2 cycles after the one before it").
* 23, the clear of ``entry_behind`` when an entry is taken, stuck at 0: an entry is freed only once done, and the
  data that makes it done clears the flag of every entry of its set, itself included, so the clear is never the
  one that acts. No test can tell.
* 30, ``entry_valid`` stuck at 1 in the repeat of younger reads: it marks a free entry, or one taken in that very
  cycle, to look up once more. The only effect is one more lookup and a wait behind the replayed read, within
  every bound that the tests check. Not killed.
* 106, bit 4 of the bank's ``read_stall`` count inverted: the report of a fill held behind the write-through
  buffer comes at another count than 64. Tying the report off fails ``replay_bound`` (8 errors), but a shifted
  count stays within its 300-cycle bound. Not killed.

Layout
------

The flow runs at 9.5 ns (the 105 MHz grade), and its closing stage probes each round with sign-off's slack and
electrical checks of ``slc_fast``.

43a, the mended RTL (commit 998fdfa)
   Synthesis gave 62,651 cells (61,706 on release 1.1's RTL; the arbiter 977 more). The first probe found one
   endpoint short, ``dma_req_addr[30]`` to ``u_dma_fe.issue_noncacheable``, -0.043 ns, with electrical clean.
   Repair could not move it (-0.040 ns after each round), and the rounds' own edits left slew misses behind:
   after round 1 four pins at up to 0.78 ns, and after round 2, whose repair had buffered the tag macro's
   ``din0[11]`` net in four steps, ``load_slew64489/A`` at 2.003 ns and 252 fF on ``load_slew64486/X``. The
   final layout passed setup at 10 ns but not electrical (two pins over, 1.101 ns), and revision B's ECO stopped:
   ``no free spare sky130_fd_sc_hd__buf_4 or sky130_fd_sc_hd__buf_8 within 120 um of (1925, 434) for the input
   buffer of cycles_left[22]``.

   The short path is the port's region compare from the address pins into the offer register, which the direct
   offer of a busy port (item 6) uses as well. The offer's kind is now decoded from its registered line, since
   the region base only changes while the ports are closed, so no pin compare ends in that register.

43b, the offer's kind from its line (commit 5c297fc)
   Synthesis gave 63,187 cells. The first probe had electrical clean and 21 endpoints short, all of them port
   clock gate enables, worst ``core0_req_valid`` to core 0's gate at -0.500 ns. Round 1 took the enables from the
   front of their ports' trees (three ports) and shortened two enable nets: slack then passed, with two pins at
   0.789 ns in core 0's front end. Round 2 resized three drivers, and its probe passed: setup +0.041 ns and hold
   +0.104 ns at 9.5 ns. Revision B's ECO used 91 spares (67 gates, 22 input buffers and 2 output buffers) and
   changed 153 nets; sign-off's probe of it at 9.5 ns passed slack and electrical (setup +0.040 ns, hold +0.104
   ns). Its idle standard-cell power came out at 6.2% of full load (11.874 of 190.194 mW at tt, an estimate).

The release run (run 44, ``runs/44_release.rst``) first rebuilt this layout byte for byte (44a); two flow fixes
that it led to moved the placement of the final release layout.

What stays weak: revision B's input buffers took every buffer of the comparator's pool and two from elsewhere, and
on run 43a's placement one register found none within 120 um, so the pool's buffer count has little margin. The
rounds of the closing stage can leave a new slew miss in the round after them, which only the next round's probe
sees; the last round is not probed by the flow but by sign-off itself.
