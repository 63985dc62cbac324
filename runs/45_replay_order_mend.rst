Run 45: replay bound without refused slots, port order across sets, one fetch per read
======================================================================================

Four faults remained in release 1.2's port mends, all with inputs that the interface allows. The replay token kept
a bank for one waiting read by refusing every other client's lookups there, so clients in budget lost slots (the
specification's own budget example gave core 1 87 of its 110). Its 1023-cycle safety limit carried an assertion
that slow memory reaches. A younger read of another set could take effect ahead of an older replayed read, and a
read in flight that was made to look up again was fetched from memory a second time. Every figure below comes from
the four-state simulator at seed 1 and ``QUEUE_DEPTH`` 12 unless it says otherwise.

Tests
-----

Each test runs inside one of the bench's twelve runs, from a fresh reset, and alone by its name. The first four
come from the fault report, the last five from a review of the mend's plan (``doc/design_review.rst``, R5-1 to
R5-12). "Release 1.2" is commit f8c6cdd with the new testbench.

=====================  ==============  ===========================================  ===========================================
Test                   Run             Release 1.2                                  Now
=====================  ==============  ===========================================  ===========================================
``replay_budget``      ``budget``      core 1 87 hits in the period (73 cycles of   cores 1 to 3: 113, 114, 114 and, with the
                                       memory); 80, 80, 73 with the preload walk    walk, 114, 113, 114
``slow_memory``        ``axi_error``   ``a_token_progress`` fails                   passes, every read answered
``order_other_set``    ``ordering``    R_A new in 64 of 104 trials, 28 of them      R_A new in 104 of 104, no violation
                                       with R_B old
``double_fetch``       ``partition``   7 of 1024 lines read twice                   0
``reserve_release``    ``region``      passes (no reservation there)                passes; fails on two hand-made mutants
``holder_elsewhere``   ``budget``      passes (R in 957, 762, 1,127 cycles)         R in 965, 773, 744 cycles, bound 1,550
``write_stream``       ``partition``   18 reads over the bound (115 to 119 cycles)  longest 64 cycles, bound 100
``dbe_order``          ``ecc``         5 order violations                           none; LZ new in 38 of 40 trials
``order_miss_line``    ``axi_error``   A new in 36 of 36, 24 violations             A new in 0 of 36
=====================  ==============  ===========================================  ===========================================

At ``QUEUE_DEPTH`` 2 (``make -f tools/sim.mk sim-depth``) the budget example's cores get 120 to 126 slots a period.
The report's depth-2 case (108 for core 3 at 39 cycles of memory) did not reproduce in this testbench: release 1.2
gives 111 to 121 there, so that part of ``replay_budget`` passes on both. The ``budget`` run's own case "one bank
per pair" expects 300 hits a period, more than a depth-2 port can take (222), and fails at depth 2 on release 1.2
and now alike; the build's depth is 12.

Mends
-----

Order hold (arbiter, banks)
   A port's replayed read sets the port's hold, with its entry, from the decision report. While it is set the banks
   replay every read of that port at its compare with no other effect, sampling the hold in each cycle of the
   lookup. The hold clears when the held entry is granted again. A hit that a double-bit error replays is reported
   three cycles later and the hold moves to it.
Fill reservation (arbiter, banks)
   The token no longer refuses lookups. Its holder's bank replays the fills of other clients instead, so hits,
   writes and booked slots go on. Self-caused replays do not wait for it, a write of the holder's line invalidates
   its copy, and the other-bank release applies only while the held read waits at its port.
Held writes (banks, write-through buffer)
   A write of a line whose fill has no data yet is held in the buffer until the data lands. The fill's read waits
   only for the writes before it, so a stream of writes can no longer hold it, and a miss takes effect at its
   compare.
Port
   Every younger started read is made to look up again after a replay (no set compare), nothing is offered while
   such a lookup is in flight, and a write waits until every older read has its data. The set compares, the
   ``entry_behind`` and ``entry_replayed`` flags and ``issue_again`` are gone.

Tries that failed
-----------------

* The first mend (commit 31c75dd) released held writes when the fill's read went out. The review showed a miss
  could then return a write decided after its compare (R5-8); the pipeline model now finds it as counterexample 4.
  The same commit let the holder's other-bank offer release the reservation at every turn: ``holder_elsewhere``
  took 1,821 cycles there.
* The second (fd1f701) moved the order hold to a read that met a double-bit error, but the reservation, held by the
  same port's younger read, replayed the older read's miss: ``dbe_order`` stopped the block in 6 of 40 trials and
  fired ``a_hold_single`` once. The reservation now holds back other clients only, and a replay in the error's
  window leaves the hold with the older read.
* A first rule for the buffer, that a read waits only for writes older than its fill while later ones stay free,
  broke the bench's check that no line read goes out while a write of its line waits for its response. That check
  stands, so later writes are held instead.

Open
----

* A read granted two or three cycles after a read that meets a double-bit error may have its line fetched twice
  (``dbe_order``: 7 of 10 trials of core 0 and 8 of 10 of the DMA port in its hardest case).
* A waiting client pays a slot for each replay, so with holds much longer than its budget lasts it can be out of
  budget at each of its turns (R5-6).
* The protocol models do not check the replay bound or the reservation.
