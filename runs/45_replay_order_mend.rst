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

Mutants
-------

Sign-off's mutant check on the mended RTL first left eight survivors (86.7% of all, 80% of control). New checks
killed five: a REGION_BASE write in the drain's last cycle (``region``), a DMA miss behind four streams of misses
(``ordering``), a holder whose older read of its other bank comes back (``holder_older_read``, after ``ecc``), and
the tests of the review. The check then gave 90.0% of all and 100% of control. Three survive:

* 7, of release 1.0 (``runs/38_release.rst``).
* 27, ``entry_valid`` stuck at 1 in the port's ``repeat_read``. It marks only an entry that is not valid, whose
  flags are read only once it has started, and the grant that starts it clears them: no output can differ. This is
  an argument, not a proof.
* 31, the entry compare of ``held_replayed`` stuck true in bank 1. It restarts the reservation's five-cycle settle
  window on replays of the holder's other reads, which delays a release by a few cycles at most. Only a check tuned
  to the exact cycle would see it, and none was written.

Layout trials
-------------

Four layouts of the mend's steps went to GDS at the flow's 9.5 ns, each with sign-off's probes.

=====  ========  ===================  ================  ===============  ======================  ===================
Trial  RTL       9.5 ns setup         10 ns setup/hold  ``clk`` at ss    tree builder            Utilization
=====  ========  ===================  ================  ===============  ======================  ===================
30     31c75dd   -0.363 ns (probe 1)  (not run)         6.1 to 6.5 ns    18 levels               (not run)
31     fd1f701   -0.058 ns            +0.293 / +0.101   5.499 ns mean    17 levels               52.6%, 52.4%
32     c26a7fb   +0.103 ns            +0.353 / +0.116   6.491 ns mean    16 levels               51.5%, 51.3%
33     004b248   +0.144 ns            +0.441 / +0.069   5.400 ns mean    18 levels               53.0%, 52.8%
=====  ========  ===================  ================  ===============  ======================  ===================

Trial 33 is trial 32's RTL with an 8x spare buffer beside each cycles-left register (section "Spare cells" of the
specification), after revision B's ECO had stopped on trial 32 for want of one (run 46). Its 10 ns figures are
release run 46's sign-off, whose layout is the same byte for byte.

Trial 30's worst path was the DMA port's gate enable, from ``dma_req_valid`` to the gate, which the closing stage
repairs. The mend has 2,400 synthesized cells fewer than release 1.2 (60,745 against 63,187): the port lost its set
compares, so utilization fell under the floorplan check's band on the same outline.

The clock tree's latency swings with the placement, as in release 1.2. The tree builder joins far cells in twos to
fours on some placements (release 1.2's, 4.724 ns) and not on others. On the placement of trial 32 the ``clk``
registers' mean latency at ss is 6.491 ns, over the 5.5 ns target, while setup still passes at both periods.
Settings of the tree builder were tried on the placements of trials 30 to 32 (the tree builder's own estimate,
minimum to maximum latency):

=======================================  ==================  ==================  ==================
Setting                                  trial 30            trial 31            trial 32
=======================================  ==================  ==================  ==================
as built                                 6.10 to 6.51 ns     5.14 to 5.40 ns     5.82 to 6.27 ns
sinks per leaf cluster 40                5.14 to 5.56 ns     5.45 to 5.81 ns
sinks per leaf cluster 48                5.75 to 6.09 ns
at most 300 um between tree cells                                                8.64 to 8.85 ns
non-default rules on every level                                                 5.82 to 6.27 ns
slew aim 0.15 ns                         5.33 to 5.56 ns     5.37 to 5.67 ns     5.28 to 5.53 ns
slew aim 0.12 ns                                                                 6.60 to 6.77 ns
slew aim 0.10 ns                                             5.88 to 6.04 ns     5.92 to 6.15 ns
=======================================  ==================  ==================  ==================

The slew aim of 0.15 ns made the builder join far cells on all three placements and narrowed the spread, but the
routed latency runs about 0.2 to 0.45 ns over the builder's estimate, so trial 32 would still miss. No setting was
taken into the flow.

Open
----

* A read granted two or three cycles after a read that meets a double-bit error may have its line fetched twice
  (``dbe_order``: 7 of 10 trials of core 0 and 8 of 10 of the DMA port in its hardest case).
* A waiting client pays a slot for each replay, so with holds much longer than its budget lasts it can be out of
  budget at each of its turns (R5-6).
* The protocol models do not check the replay bound or the reservation.
