Run 47: budgets of one slot, and one fetch behind a double-bit error
====================================================================

Two faults remained in release 1.3, both with inputs that the interface allows. With every budget at one slot in a
period of 10, the block stopped answering within 200 cycles. The fill reservation was let go as soon as its holder
ran out of budget, which the grant of the held read itself did, and the next holder was picked from a budget flag a
cycle late. Every held read then met another client's reservation at its compare, and no miss of the bank took a
fill. The second fault was a read of the port granted two or three cycles after a hit that meets a double-bit
error. It compared before the order hold moved, took a fill, and was looked up again behind the replayed read, so a
DMA read or a core read with no install read its line from memory twice. Every figure below comes from the
four-state simulator at seed 1 and ``QUEUE_DEPTH`` 12 unless it says otherwise.

Tests
-----

Each test runs inside one of the bench's twelve runs, from a fresh reset, and alone by its name. "Release 1.3" is
commit 06bf399 with the new testbench.

====================  ============  ==============================================  ==============================================
Test                  Run           Release 1.3                                     Now
====================  ============  ==============================================  ==============================================
``budget_of_one``     ``budget``    misses of bank 1: both trials stop (trial 0:    every request answered; longest read 203
                                    core 0 7 of 9 answered, the last answer 639     cycles with memory at 2 to 60; reads and
                                    cycles after the first request); reads and      writes of twelve lines: longest read 189 to
                                    writes of twelve lines: 1 of 12 trials stops    354 cycles
``dbe_miss_fetch``    ``ecc``       Y read twice in every trial at gaps 1 to 3      Y read once in every trial
                                    (DMA port 18 of 18; core 0 across a tick into
                                    a partition with no ways, 24)
``dbe_order``         ``ecc``       now a check of one fetch of LY: fails, LY read  LY read once in every trial
                                    twice in 7 of 10 trials of core 0 and 8 of 10
                                    of the DMA port
``dbe_twice``         ``ecc``       16 errors: the DMA port reads X2 twice at gaps  every line read once a read, one error count
                                    1 to 3, and both ports count an error twice at  a line
                                    gaps 1 and 2
``budget_of_one``,    ``budget``    passes (release 1.3 let go of a spent holder's  passes; cores' reads within 176 cycles, the
zero-budget cases                   reservation)                                    DMA port's after the cores stop
``replay_bound``,     ``ordering``  (not run)                                       core 0's miss answered in 133 cycles; bank 0
bank-1 case                                                                         misses afterwards within 160 cycles
====================  ============  ==============================================  ==============================================

``budget_of_one`` and ``dbe_miss_fetch`` fail the same way at ``QUEUE_DEPTH`` 2 on release 1.3 and pass there now,
since they keep at most two requests of a port in flight. The zero-budget cases of ``budget_of_one`` reach a holder
whose budget turns zero at a tick, but they pass with that release taken out too, because their bank has spare
slots in every period, so finding R6-2 rests on its argument. They fail on a copy whose reservation is never
released, as every case of the test does. The bank-1 case of ``replay_bound`` was written for a mutant that sign-off
left alive (below). All twelve runs pass in both revisions at depths 12 and 2, except the ``budget`` run's known
depth-2 case of one bank per pair, and ``sim-depth`` gives the port rate of min(0.5, depth/9) at depths 2 to 12.

Mends
-----

Fill reservation (arbiter)
   The holder keeps the reservation until its read is decided without a replay, the tag sweep runs or, for the
   preload engine, the walk stops. Running out of slots no longer releases it, and the pick looks only at whether
   a waiting client's budget for its bank is zero in the running partition, from a flag reloaded with the live
   counters. A client with a zero budget never takes the reservation and lets it go after a tick. The release on
   an offer for the other bank, its settle counter and the ``held_out`` flag are gone (60,352 synthesized cells,
   against 60,745).
Reads behind a double-bit error (banks)
   Each bank now sees both banks' error reports. A read of the same port in its cycle after the compare, or the
   one after that, when the report comes, becomes an order replay: a hit's data is dropped before the check, a fill
   it took is freed before its line read or tag write is picked, the port gets a replay, and the arbiter a replay
   of the hold, which starts no wait. The assertion ``a_drop_untouched`` checks that such a fill has no read out
   and no data; on a copy whose free does not look at the allocation it fails in the ``ecc`` run.

A first version (commit a9cb876) also moved a waiting client's mark and reservation to the read that met the
error. With the banks' order replays that case cannot arise, because no other read of a waiting port can hit, so
the move was taken out (512a5f9).

Mutants
-------

The first release try (run 48) found three survivors of sign-off's mutant check, 93.3% of all and 95.0% of control:

* 7, of release 1.0 (``runs/38_release.rst``).
* 28, ``entry_valid`` stuck at 1 in the port's ``repeat_read``, release 1.3's survivor 27 under a new number, argued
  invisible in run 45.
* 97, ``!waiting_next`` stuck at 0 in ``report_start[bank] && !waiting_next[client]``. Its netlist shows it for
  one unrolled term: core 2 never starts a wait from a replay in bank 0, so it never takes the reservation there.

Three tests were written for 97. ``replay_bound`` runs its four-stream case in bank 1 too, and after each case
checks that every port's miss in the other bank is answered within 300 cycles, so a reservation left on the wrong
bank is seen; copies whose waits always take bank 0, or always bank 1, fail it at depths 12 and 2. ``write_stream``
reads with ports 1 to 4 against a stream of writes in both banks. Mutant 97 survived both, in sign-off's check and
on a hand-made copy in the project's simulator, because the round-robin grant still gave core 2 the free fill
entries in time. The third, a case of ``budget_of_one`` with its misses in bank 0 and every read held to 1000
cycles, catches it: on the copy one of core 2's reads takes 2178 cycles, against 209 at most on the RTL. Sign-off's
mutant check on that testbench (commit 306d178) leaves 7 and 28, 93.3% of all and 100% of control.

Layout trials
-------------

=====  ========  ===================  ===============  =================  ========================================
Trial  RTL       9.5 ns setup         ``clk`` at ss    Utilization        Revision B's ECO
=====  ========  ===================  ===============  =================  ========================================
34     a9cb876   (not kept)           (not run)        (not run)          through: 87 spares, 4 repair buffers
35     512a5f9   -0.011 ns            5.436 ns mean    52.9%, 52.7%       through: 101 spares, 7 repair buffers
=====  ========  ===================  ===============  =================  ========================================

Trial 35 is release run 48's layout byte for byte (``final.def`` SHA-256 ``65465c7e...``). Its worst endpoint at
9.5 ns runs from ``u_bank0.post_client`` through the new check of the error reports into the line-read pick and the
write buffer's line compare (``u_wtb.check_busy``).

Open
----

* The bound of a replayed read of a client with a budget is now set by the memory latency and BUDGET_PERIOD. A
  client with one slot a period can look up only once a period in a full bank, so no bound without the period
  exists for it.
