Run 49: a fill reservation whose holder is out of slots goes idle
=================================================================

Release 1.4 kept the fill reservation active while its holder had no slots left, so that a holder with one slot a
period would find the bank free of new fills at its next grant. The cost fell on the running partition. In the
budget example with partition 0 on ways 0 to 3, core 0 keeping four misses of bank 0 in flight and the preload
engine walking a list of uncached lines of bank 0 on its 30 slots, the engine spent its slots early in a period,
took the reservation again with its counter at zero and held it until its first grant after the reload. Bank 0
replayed every miss of core 0 meanwhile, in core 0's own slots, and core 0 was served 10 to 12 misses in such a
period instead of the example's 36. Every figure below comes from the four-state simulator at seed 1 and
``QUEUE_DEPTH`` 12 unless it says otherwise. "Release 1.4" is commit 89115f4's RTL with the new testbench.

Test
----

``walk_keeps_budget`` (in the ``budget`` run) sets up that case, with memory at 20, 25 and 30 cycles, and counts
core 0's responses in each of the three periods after the tick against 36. It also runs the same input with an
empty list, and a case where the DMA port misses on new lines of bank 0 on its 30 slots at 40 cycles, with core 0
held to 27 misses a period (the example's 37 less the 10 that 30 slots of another client can cost it). The traffic
starts a period before the tick, so that every counted period is in steady traffic.

==========================  ====================================  ====================================
Case (core 0's misses in    Release 1.4                           Now
periods 0, 1, 2)
==========================  ====================================  ====================================
empty list, memory 20       48, 48, 48                            48, 48, 48
walk, memory 20             38, **11**, **10**                    38, 37, 37
walk, memory 25             **28**, 36, 38                        37, 38, 38
walk, memory 30             38, 36, **12**                        38, 37, 36
DMA port missing, memory    37, **12**, 36 (DMA misses 12, 11,    41, 41, 42 (DMA misses 12, 11, 11)
40                          14)
==========================  ====================================  ====================================

The test fails with 5 errors on release 1.4 in both revisions and passes now in both. At ``QUEUE_DEPTH`` 2 it
passes on both RTLs, since core 0 can keep only two misses in flight (now 44 with an empty list, 38 to 41 with the
walk, 33 with the DMA port missing, which ``make -f tools/sim.mk sim-depth`` now runs).

Mend
----

Active and idle reservation (arbiter, banks)
   The reservation is active in its bank only while its holder has slots left there, or was granted there in the
   last three cycles, so that a lookup granted just before the holder's last slot still meets it at its compare.
   Out of slots, the holder keeps its turn, and the bank takes other clients' fills as if no reservation were held.
   The banks take a new flag, ``reserve_active``, for their replay of other clients' allocating lookups, and keep
   ``reserve_valid`` for the holder's line.
Room for the held read (banks, arbiter)
   A holder with one slot left would otherwise meet, at each reload, the fills started while it was idle, and be
   replayed in its one slot for ever. So its last slot of a period waits until the bank shows room for the held
   read: a free fill entry, and no fill in the read's set once the bank has seen its line. After its first lookup
   under the reservation the holder waits for room with any number of slots, so that it spends none on lookups
   that would only be replayed. The arbiter takes the room only after two cycles of active reservation.
Waiting clients (arbiter)
   A client that waits in a bank where another client's reservation is active is not granted there, a cycle late,
   since its reads would only be replayed in its own slots.

Synthesis gives 61,071 cells, 719 more than release 1.4 (the bank's room check, the arbiter's ``live == 1``
flags and the new gate terms on the grant).

Versions on the way
-------------------

==============================================  ================================================================
Version, in order                               What the bench showed
==============================================  ================================================================
idle reservation; the last slot waits for a     longest read of ``budget_of_one`` 494 to 627 cycles, because one
bank with no fill at all, or, once the bank     fill ran at a time; ``walk_keeps_budget`` 35 misses at memory 30
knows the read's line, no fill in its set       in one period, still short of 36
waiting clients deferred under another          ``walk_keeps_budget`` passes, 36 to 38
client's active reservation
the holder waits for room after its first       core 0 served 28 misses in one period at memory 60, because room
lookup too, and room also waits for the         waited for all of core 0's own misses; ``budget_of_one`` 665 to
holder's own fills                              680 cycles
room no longer waits for the holder's own       the sweep's walk case at or above release 1.3 everywhere
fills
a free entry is room until the read's line is   the version committed (031ceb2): ``budget_of_one`` 224, 303 and
known                                           260 cycles, against 203, 203 and 209 on release 1.4
==============================================  ================================================================

Memory latency sweep
--------------------

A copy of ``walk_keeps_budget`` with the walk case at memory latencies of 12 to 60 cycles in steps of 4, and the DMA
case at 20 to 60 in steps of 10, was run once on each RTL. The copy is not kept: it changes only the list of cases.
The figures are core 0's misses in the three periods.

=======  ==============  ==============  ==============
Memory   Release 1.3     Release 1.4     Now
=======  ==============  ==============  ==============
12       42, 42, 41      42, 42, 41      42, 42, 41
20       38, 37, 37      38, 11, 10      38, 37, 37
28       39, 37, 37      39, 37, 11      39, 37, 37
36       37, 36, 36      25, 36, 36      37, 36, 37
44       34, 35, 35      34, 35, 35      35, 35, 35
52       34, 34, 34      34, 34, 34      35, 35, 35
60       35, 33, 33      35, 33, 33      36, 35, 35
=======  ==============  ==============  ==============

From 44 cycles of memory core 0 is served 33 to 36 misses a period with the walk on every RTL (34 to 36 now),
below the example's 36. Four fill entries a bank bound the misses in flight, and the engine's fills hold entries for a
memory latency each, so this is not a matter of slots. It is listed as a weakness (R7-7). With the DMA port
missing, core 0 gets 33 to 45 misses a period at 20 to 60 cycles, against 34 to 41 on release 1.3 and 10 to 40 on
release 1.4.

Other runs
----------

All twelve bench runs pass in both revisions at depths 12 and 2, and ``sim-depth``'s runs pass at depth 2. The
port rate is 0.222, 0.333, 0.444 and 0.500 lines per cycle at depths 2 to 5 and 0.500 at 6 to 12, and the
uncontended hit takes 9 cycles. The budget example at 73 cycles of memory keeps the slots of cores 1 to 3 (114,
114 and 115 hits of 110), and 119 to 126 at depth 2. Sign-off's bench, coverage and mutant checks of the mended RTL
with the new test (commit 7fa273d) pass (16 of 16 bench items), and the mutant check leaves 7 and 28 only, the
survivors of the earlier releases.

Layout trials
-------------

=====  =============================  =============  ===============  ============  ====================================
Trial  Change                         9.5 ns setup   ``ring_clk`` at  Utilization   Revision B's ECO
                                      (route check)  ss
=====  =============================  =============  ===============  ============  ====================================
49a    the mended RTL (031ceb2)       A 0.00 ns,     3.013 ns mean    53.2%, 53.0%  through on the second try: 104
                                      B +0.08 ns                                    spares, 8 of them repair buffers
49b    ring bridge and reset          (not run)      under 0.9 ns in  (not run)     stopped: too few routable spares
       synchronizers moved beside                    the tree                       in the comparator's cluster
       the ring pins                                 builder's report
49c    ring bridge alone moved        (not run)      (not run)        (not run)     (not run)
=====  =============================  =============  ===============  ============  ====================================

Trial 49a's closing rounds reached the 9.5 ns grade's slack and electrical checks at their second probe (+0.082 ns
setup, +0.088 ns hold at 9.5 ns), and every project check of both revisions passed on it but the ring clock's
latency, 13 ps over its 3.0 ns target with a skew of 0.062 ns. Revision B's first try of 49a met route markers
beside four spares, which the second try passed over. Its final stage stopped on two output ports that came within
90% of the slew limit, because it read every pin as an instance pin (commit e3d51ff).

The ring bridge sits at the foot of the corridor in 49a, beside the AXI master that ends the register chain, and
its clock runs about 2 mm from the pin to it. Trials 49b and 49c moved it after global placement to the west end of
the north strip, where the floorplan plans it. In 49b the closing stage's slew repair of a tag macro's data input
left buffer chains through the south channel whose slews grew in every round (0.77 ns, then 1.31, 1.48 and 2.59 ns
at ss on the final layout, against 0.75), and revision B's first try met route markers beside 11 spares of its
comparator's cluster, after which no cluster within 500 um held the comparator. In 49c the fix stage's router
left two to three markers that it neither solved nor gave up on for 20 minutes, and the run was stopped. The
release keeps 49a's flow, and the ring clock's latency is listed in ``signoff/pending``.
