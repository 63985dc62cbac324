===========================
Barbacena-SLC design review
===========================

The plan was reviewed before any design work, against the requirements alone, by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could show, each with its failing case
(DR-01 to DR-17). A second review then worked the plan's hazards through the bank pipeline and found five more
cases (R2-1 to R2-5). Every fix below is in the plan, the specification and the interface document.

Severity is serious for a fault that gives wrong data, a lost or stuck request, a missed limit or a broken
guarantee, minor for one that costs only efficiency or cells, and none where no change is needed. The last column
names the testbench runs that cover each case (by their ``+test`` names), the protocol models (specification,
section "Protocol models") and the layout run records in ``runs/``. A check that does not exist yet is marked
planned. The two counterexamples that the protocol models found are kept with their testbench cases in the same
section of the specification.

=====  ========  ============================================  ============================================  ==================================
ID     Severity  Failing case                                  Fix, or reason for none                       Covered by
=====  ========  ============================================  ============================================  ==================================
DR-01  serious   Core 0 writes a word of a cached line and     The pending-update table is checked at        testbench ``ordering`` (DR-01
                 reads it two cycles later while two demand    compare, and a read that hits a row waiting   case, revision A), pipeline model
                 fills hold port 0, so the read captures the   for a write is replayed.                      (revisions A and B), ``preload``
                 row before the write lands and returns the                                                  of revision B (reads of a word
                 old word.                                                                                   whose write waits behind two
                                                                                                             preload fills, flag set).

DR-02  serious   A miss takes a victim way whose line is       Victims enter the pending-update table and    ``ordering`` (DR-02 traffic on
                 still valid, and a later access of the old    hits on them are replayed. Victim choice      four lines of one set),
                 line hits that way after the fill has         skips table rows. A fill entry is freed only  ``partition`` (victim rounds in
                 overwritten it, or a second lookup of the     after every lookup that read the old tag has  every group), both protocol models
                 new line allocates it again.                  passed compare.

DR-03  serious   A DMA write's invalidation waits for a slot,  Pending invalidations are in the table, and   ``ordering`` (DR-03 case),
                 and the DMA's own read of the line two        a hit on one is replayed.                     pipeline model
                 cycles later hits the stale copy.

DR-04  serious   With 500 slots a period and 125 for each      Tag writes, invalidations and memory          ``budget`` (one core missing and
                 core, core 0 misses on every read and its     response cycles are booked and charged to     three hitting, slots served per
                 uncharged tag writes take 250 slots, so       the client that caused them.                  period)
                 cores 1 to 3 get about 83.

DR-05  serious   Two cores with 40 slots each in a 100-cycle   Budgets are kept per client, bank and         ``budget`` (all traffic on bank 0,
                 period stride onto bank 0 only and get 25     partition, and software keeps each bank's     then each pair of cores on one
                 each, while bank 1 idles.                     sum within half the period.                   bank)

DR-06  minor     A request granted in the cycle before a tick  The partition sampled at the grant travels    ``partition`` (requests granted
                 compares with the new partition's mask and    with the request.                             just before a tick)
                 evicts a line just preloaded for it.

DR-07  serious   Core 0's write of data is replayed behind a   Writes are never replayed. A write that       ``ordering`` (DR-07
                 fill, its later write of a flag reaches       matches a fill enters the write-through       message-passing case), message
                 memory first, and core 2 reads the flag set   buffer in order and cancels the install.      model
                 and the old data.

DR-08  serious   After REGION_BASE changes, an address of the  A base write drains the block and sweeps the  ``region`` (new region with the
                 new region with the same tag bits hits a      tags before the ports reopen.                 old line's tag bits)
                 line of the old region.

DR-09  serious   After ``rst_n`` in mid-window the running     Until the first tick, reads hit in any way    ``reset_core`` (``rst_n`` in
                 partition is unknown for up to 2^24 cycles,   and never allocate, budgets are not enforced  mid-traffic and during a preload,
                 and requests allocate in and are charged to   and the preload engine is idle.               reads before and after the next
                 a default partition.                                                                        tick)

DR-10  serious   Ring links without a ready lose frames that   ``ring_in_ready`` and ``ring_out_ready``      ``reset_ring`` (ring traffic
                 arrive during a reset or a tag sweep.         were added, low during reset and while a      across ring resets),
                                                               frame waits for the core domain.              ``reset_core`` (a frame held
                                                                                                             across ``rst_n`` and its sweep),
                                                                                                             ``registers`` (frames during a
                                                                                                             region change)

DR-11  serious   A ring reset clears the request and the held  A ring reset keeps the held payload, and the  ``reset_ring`` (ring reset at 16
                 payload after the core side has caught the    ring side raises no new request until the     phases of a frame and its
                 request, so the core writes a register with   acknowledge is low.                           handshake, and during a
                 zero.                                                                                       REGION_BASE write)

DR-12  serious   The macros take 3.42 mm2, so four unrotated   Data and tag macros are rotated, in two rows  runs ``01_first_placement`` to
                 columns need an outline of at least 6.2 mm2   of six columns. The fallback is four          ``06_table_channel`` and the
                 and give 33 to 40% utilization.               unrotated columns with utilization as a       floorplan check (39.8%). Detailed
                                                               listed miss.                                  route of the rotated macros is
                                                                                                             planned.

DR-13  serious   With four columns and a 150 um spine, 627 to  One request bus and one response bus for      runs ``01_first_placement`` (wires
                 663 wires cross the top macro row through     both banks, seven vertical channels, and      per band),
                 about 610 tracks at full use.                 widths from wire counts at 70% of tracks.     ``04_plan_outline_route`` and
                                                               The count in the specification (section       ``06_table_channel`` (global route
                                                               "Channel wire counts") finds the first        overflow, not yet closed)
                                                               widths about 220 um short and derives wider
                                                               ones.

DR-14  serious   A data macro flush with the die edge leaves   Every macro edge with pins faces a channel    planned: routing with no unrouted
                 ``clk0``, ``csb0``, ``web0`` and ``addr0``    of at least 20 um, and the address and mask   net, electrical check of sign-off
                 with no route, and no driver meets the        pins are listed as macro pins with that
                 address pins' 0.04 ns slew limit.             reason.

DR-15  serious   The goal of 0.5 lines per cycle per port      The goal is port_lines_per_cycle - min(0.5,   ``workload`` (0.500 lines per
                 fails for a queue depth of 2 to 4, where the  queue_depth / 9) >= 0, with the queue depth   cycle at queue depth 12), goal in
                 requirement asks for depth / 9.               measured by the testbench.                    sign-off

DR-16  none      Idle power and utilization are not in the     None. Sign-off takes the bounding box and     floorplan check for utilization.
                 locked limits, and the ceiling of 160,000     one workload, so the project's scripts        The idle power script is planned,
                 cells is above what this machine can sign     measure utilization and idle power. The cell  and the ``idle`` run gives its
                 off.                                          figure is a ceiling, and the plan is 80,000.  window.

DR-17  minor     The revision A registers for the ECO have no  Revision A keeps the remaining line count     planned: ECO cell count against
                 load, so synthesis removes them.              and the registered cycles left in the         300, frozen check of ``slc_eco``
                                                               preload engine for status (PRELOAD_LEFT,
                                                               PRELOAD_MARGIN), and the ECO adds one
                                                               comparator there and one flag to each bank.

R2-1   serious   A write cancels a fill whose tag write is     The write also books the invalidation of the  ``ordering`` (R2-1 case), both
                 already done, and the victim row keeps the    victim row, which stays in the pending-       protocol models
                 new tag, valid, over the old line's data.     update table until it is done.

R2-2   serious   A port reads an uncached line and then        A port does not send a write while an older   ``ordering`` (R2-2 case), both
                 writes it, and AXI, which does not order the  read of the same bank and set (so of the      protocol models
                 two, lets the read return the written data.   same line) from that port waits for its
                                                               data.

R2-3   minor     The preload engine finds one line of a set    Rows that the current preload has hit or      ``preload`` (lines of one set in a
                 in a two-way group and then evicts it to      filled are marked and left out of victim      two-way group), pipeline model
                 load the next line of that set.               choice until the next tick.

R2-4   serious   Four cores stream hits that take the          Every response from memory gets a response-   ``ordering`` (R2-4 case), pipeline
                 response crossbar every cycle, and a DMA      crossbar cycle booked by the arbiter and      model
                 read's data from memory waits for it without  charged to the requester.
                 bound.

R2-5   serious   A fill in flight at a REGION_BASE write       A region change drains every accepted         ``region`` (a fill in flight at
                 returns after the sweep and installs a line   request and fill before it takes the new      the base write), pipeline model
                 of the old region under a tag that now        base and sweeps.                              (region change)
                 belongs to the new one.
=====  ========  ============================================  ============================================  ==================================

Floorplan at the 55% outline
============================

The three columns and the logic corridor (specification, sections "Floorplan" and "Clock tree") change the
architecture's floorplan, so they were reviewed the same way, by a reviewer who had no part in them and had only the
requirements and those sections. The reviewer recounted the channels on the kit's track pitches and worked the read,
tag, port and clock paths with slow-corner delays of buffer chains (FP-01 to FP-12). Four counts put a channel over
the floorplan's 70% track rule; the routed layout closed there with no violation, so the arrangement stands and the
counts are listed as a weakness in the README. The layout runs named below are ``runs/31_floorplan_arrangements``
(trial routes) and ``runs/34_seventh_signoff`` (the whole sign-off on the routed layout).

=====  ========  ============================================  ============================================  ==================================
ID     Severity  Failing case                                  Fix, or reason for none                       Covered by
=====  ========  ============================================  ============================================  ==================================
FP-01  serious   Row gaps 0-1 and 2-3 carry about 181 nets     None in the layout: the gaps are closed to    run 31 (trial route, no overflow),
                 (two columns' data edges, with the tags'      global placement, and the trial route of the  run 34 (routing and DRC)
                 port 0 read data) on 202 horizontal tracks    placed design has no overflow there; the
                 in 45.8 um, 90% against the 70% rule.         detailed route ends with no violation.
                                                               Listed as over the rule.

FP-02  serious   The table at the corridor's foot takes the    The table stands 40 um east of the bottom     run 31 (the centred table left a
                 south channel's way into the corridor: 116    tag, so the south channel's wires rise        pocket that overflowed; against
                 nets on 123 tracks under it, 255 on 286       through that slot into gap 0-1 and the        the tag, no overflow), run 34
                 over it.                                      corridor, and the AXI pins keep a 408 um
                                                               stretch east of it.

FP-03  serious   Below the corridor's head, 1,855 wires from   None: the placer puts bank 0's logic up to    run 31 (no overflow), run 34
                 the crossbar to the banks and the write-      the head and the crossbar's bank paths with
                 through buffer cross 2,363 vertical tracks    it; the trial route has no overflow there.
                 (79%).                                        Listed as over the rule.

FP-04  serious   In the north strip, 691 wires cross the cut   None: the strip is placed at 77% and the      run 31, run 34; floorplan check
                 west of the corridor's head on 1,119          trial route and the detailed route close      (``utilization``)
                 tracks, with the front ends at 77% density.   there.

FP-05  none      At a 5.5 ns mean register latency, every      The port budgets count from the tree's mean   run 34 (``slack``, ``sdc``);
                 output budget misses by 1.2 to 2.2 ns if      arrival (``constraints/func.sdc``), and the   integration notes, section
                 the budgets count from the clock pin.         block's Liberty views carry its insertion     "Clocks"
                                                               delay for the SoC's tree, so the latency
                                                               does not eat the budgets.

FP-06  minor     Beside the table the corridor is 408 um       The specification states the 408 um.          run 31 (``check_floorplan``
                 wide, not its whole width, and carries the                                                  channels: 1,059 wires on 1,307
                 AXI pins and 763 to 823 wires.                                                              tracks there)

FP-07  minor     The middle row gap is at y 935 um, not half   The specification states the entry and its    ``make check-clock-tree`` (run 34)
                 the die's height, so the root is 4,077 um     distances. Moving it to gap 2-3 would
                 from the north-east corner and 2,854 um from  shorten the farthest branch by about 460 um;
                 the foot.                                     not taken in run 34, whose tree missed its
                                                               ss latency target by 38 ps (listed open).

FP-08  minor     The preload engine was placed in two          The specification places it at the foot.      revision B: ECO cell count and
                 regions, and no room was set aside for        The corridor's foot is placed at about 60%,   ``frozen`` of ``slc_eco`` (run 35)
                 revision B's comparator.                      which leaves room for 300 cells.

FP-09  none      A column A read travels 1,400 um to a         None: 1.65 ns to spare if the first cell is   run 34 (``slack``, ``electrical``)
                 corridor register in half a period.           within 117 um of each read pin, which the
                                                               SRAM pins' load limit enforces.

FP-10  none      Input budgets, request and response buses     None.                                         run 34 (``slack``)
                 and the one-cycle grant at ss.

FP-11  none      Outline, 55%, 4:3, 7 mm2, pin sides, the      None.                                         floorplan check (``outline``,
                 column gap and edge channels.                                                               ``utilization``, ``pins``)

FP-12  none      IR drop with 8 mW a macro, and every macro    None: ``flow/pdn.tcl`` connects ``vccd1``     run 34 (``grid``, ``ir``);
                 supply reached by the met5 straps.            and ``vssd1`` by name.                        floorplan check (``supplies``)
=====  ========  ============================================  ============================================  ==================================

Spare cells and the metal-only ECO
==================================

Release 1.1 puts spare cells into revision A's base and makes revision B a change in metal only (specification,
sections "Spare cells" and "Metal-only ECO"). The two plans were reviewed before their stages were written, in the
same way, by a reviewer who had no part in them and had the requirements and those sections. The reviewer worked
revision B's cone through the pools with the slow corner's Liberty (OpenSTA on RC ladders of 0.2 fF/um), replayed
the gate matching on the synthesized cone and counted masks, chains and margins (SP-01 to SP-11). The plan as
reviewed matched the cone gate by gate over two pools 450 um apart; the fixes below are in the sections as they
now stand. The run records named are ``runs/39_spare_cells`` (revision A with its spares) and
``runs/40_metal_only_eco`` (revision B).

=====  ========  ============================================  ============================================  ==================================
ID     Severity  Failing case                                  Fix, or reason for none                       Covered by
=====  ========  ============================================  ============================================  ==================================
SP-01  serious   Gates matched one by one to the centre of     The comparator stands as one block in one     run 40 (the ECO's mapping report,
                 their drivers split the cone across the two   cluster that holds it whole, the pool beside  sign-off ``electrical``)
                 foot pools, leaving 21 to 32 nets of up to    the cycles-left registers, sized for the
                 490 um on 2x gates (a nor2_2 on 442 um: 1.60  cone with 25% to spare, and placed there
                 ns of slew against 0.75).                     gate by gate next to its drivers and loads;
                                                               only the count's bits cross, through 8x
                                                               buffers. Nets that still pass 90% of the
                                                               limit once routed get a spare buffer in a
                                                               repair round.

SP-02  serious   The last gate, placed by the flag or left     The last gate stays in the block, and an      run 40 (sign-off ``electrical``
                 in the foot, drives 330 to 561 um from a 2x   output over 400 um from the flag gets an 8x   and ``antenna`` on the flag's
                 gate (0.95 to 1.8 ns of slew).                buffer of the block and one of a small pool   nets)
                                                               beside the flag, whose larger input also
                                                               keeps the long wire within the antenna rule
                                                               (the flag's own D input broke it, 820
                                                               against 400, on a trial).

SP-03  serious   A scan flop's output reaches the slew limit   Registers are buffered beyond 200 um and      run 40 (sign-off ``electrical``)
                 at 265 um and a 2x buffer at 470 um, below    every 1x register is buffered, the count's
                 the plan's 300 um and 500 um; a 2x NOR2,      bits by 8x buffers (a 4x one read 0.77 ns
                 AOI21 or OAI21 drives only 165 to 180 um.     at the far end of its 570 um route on a
                                                               trial), and the reach figures are
                                                               corrected.

SP-04  none      Setup and hold of the longest path: 4.95 ns   None.                                         run 40 (sign-off ``slack``)
                 of setup slack on the planned path, four
                 gate levels on the shortest.

SP-05  minor     The comparator's budget assumed it beside     The budget now puts the block beside the      run 40 (synthesis of the cone)
                 the flag, with 1.4 ns for its gates.          cycles-left registers, the count 0.6 ns
                                                               later and 2.5 ns for the output.

SP-06  minor     The margin for a second fix of the same size  The specification states that the margin      the spare stage's report (run 39)
                 holds only across the die: near the foot a    near the foot is spread over several
                 second cone finds about 12 INV for 19.        clusters and would need buffers.

SP-07  minor     Three figures were wrong: spare flops are     Corrected.                                    the spare stage's report, the
                 0.1% of the registers, a general cluster                                                    floorplan check (run 39)
                 needs two ties, the pool margin assumed both
                 pools.

SP-08  minor     A spare flop could end a chain and so never   Spares at a chain's end move to its start,    the scan shift check (run 39)
                 serve as a synchronizer's first stage.        and each spare flop joins the chains of the
                                                               clock that it takes.

SP-09  none      Equivalence with spare flops and unused       None.                                         ``make equivalence``, sign-off
                 gates: no compared point depends on them.                                                   ``equiv`` and ``rtl`` (runs 39, 40)

SP-10  minor     17 of the 40 Q nets that revision B reroutes  Revision A routes the 40 nets, the flag's D   run 39 (layer query), run 40
                 used met4 on the first routed layout with     net and the spares' tie nets on met1 to met3  (sign-off ``frozen``)
                 spares, so rerouting them whole changes       (two tie nets of the comparator pool had
                 met4.                                         used met4 too), and the ECO stops if a
                                                               changed net has met4 wiring.

SP-11  minor     Without diodes in the base, a met1 or met2    Spare diodes: 8 in each foot pool and 2 in    run 40 (sign-off ``antenna``)
                 run over about 283 um on a 2x input breaks    each write-port pool.
                 the antenna rule, and no diode can be added.
=====  ========  ============================================  ============================================  ==================================

Findings of release 1.0 carried into release 1.1:

=====  ========  ============================================  ============================================  ==================================
ID     Severity  Failing case                                  Fix, or reason for none                       Covered by
=====  ========  ============================================  ============================================  ==================================
R3-1   minor     Utilization was 53.0%, at the bottom of the   The floorplan check gives it with the spares  floorplan check (run 39)
                 floorplan check's band.                       counted and without them.

R3-2   minor     The tree met its ss latency target by 0.32    The spares' placement is read against it.     ``make check-clock-tree`` (run 39)
                 ns on run 36's placement and missed it by
                 38 ps on run 34's.

R3-3   minor     The corridor's foot is over the 70% channel   No spare or repair cell goes into the slot;   floorplan check ``channels``
                 rule (82%, and 101% in the slot west of the   the row stays in ``signoff/pending`` with     (run 39)
                 table).                                       its figure.

R3-4   minor     The protocol models were not run at release   ``make model`` is run at release 1.1.         run 41 (both models pass)
                 1.0.

R3-5   minor     Each port's clock gate takes req_valid from   The integration notes state the slack at ss.  ``doc/integration.rst``, sign-off
                 its pin against the gate's early clock.                                                     ``slack`` (run 39)

R3-6   minor     check_floorplan ended with "all checks        Its last line names the open checks.          floorplan check (run 39)
                 passed" while its channels item was OPEN.
=====  ========  ============================================  ============================================  ==================================

Findings of release 1.1 carried into release 1.2 (the 105 MHz grade):

=====  ========  ============================================  ============================================  ==================================
ID     Severity  Failing case                                  Fix, or reason for none                       Covered by
=====  ========  ============================================  ============================================  ==================================
R4-1   minor     Run records 39 and 40 and the spare-cut case  The records speak of the equivalence          ``tools/check_names.sh`` in CI
                 named the team's tools outside ``tools/``.    checker, the case runs as ``make              (seen failing on a bad file)
                                                               eco-spares-cut``, and a check lists every
                                                               file outside ``tools/`` that names a tool.

R4-2   serious   ``dma_req_addr[27]`` to ``u_dma_fe.issue_``   Placement and repair at 9.5 ns took the       runs 42 to 44 (class tables,
                 ``noncacheable`` had +0.172 ns at 10 ns and   class to +0.096 ns in run 42. With the        sign-off probes)
                 fails at 9.5 ns (-0.080 ns on release 1.1's   direct offer of a busy port (run 43a) it
                 layout).                                      came back 0.043 ns short, and the offer's
                                                               kind is now decoded from the offer's
                                                               registered line, so no region compare of the
                                                               pins ends in that register. On the layout of
                                                               release 1.2 the worst port path is
                                                               ``core1_req_addr[28]`` to
                                                               ``u_core1_fe.issue_valid``, +0.730 ns at 10
                                                               ns and +0.430 ns at 9.5 ns.

R4-3   minor     The half-period SRAM read paths rest on the   Their margin is stated as an estimate: on     endpoint listing of run 44 at both
                 typical-only view.                            the layout of release 1.2 (run 44) the worst  periods
                                                               ``dout1`` to ``captured`` has over +1.0 ns    (``scripts/endpoint_classes.py``)
                                                               at 10 ns and +0.788 ns at 9.5 ns. With a
                                                               read of about 0.5 ns in the typical view,
                                                               the read could be about three times slower
                                                               at 100 MHz, and 2.5 times at 105 MHz, before
                                                               that path fails.

R4-4   serious   The tree's ss latency margin depends on the   Run 42 met the target with 55 ps to spare.    ``make check-clock-tree`` (runs 42
                 placement.                                    On the placement of run 43b the mean          to 44)
                                                               register latency of ``clk`` was 6.963 ns at
                                                               ss against 5.5 ns, and on that of release
                                                               1.2 (run 44) it is 4.724 ns, so the margin
                                                               still rests on the placement. Listed as a
                                                               weakness in the README. In release 1.3 a
                                                               trial placement gave 6.491 ns and the
                                                               release's 5.400 ns; none of the tree
                                                               builder's settings tried (run 45) held on
                                                               every placement.

R4-5   minor     ``check_floorplan.channels`` stays open at    Counted again on run 42's placement: 73% at   floorplan check (run 42),
                 the corridor's foot.                          the foot and 86% in the slot, still over      ``signoff/pending``
                                                               70%, so the row stays with the new figures.
=====  ========  ============================================  ============================================  ==================================

Findings on the replay and order mend of release 1.3, from a review of the plan alone (specification and
interface), with the cases worked through cycle by cycle:

=====  ========  ============================================  ============================================  ==================================
ID     Severity  Failing case                                  Fix, or reason for none                       Covered by
=====  ========  ============================================  ============================================  ==================================
R5-1   serious   The preload engine's waiting mark outlives    A tick or a region change clears the          ``reserve_release`` (after
                 its walk: it takes the reservation after a    engine's mark, as the plan now states.        ``region``)
                 region change and holds it while the drain
                 waits for a miss that the reservation
                 replays.

R5-2   serious   The holder's port offers a younger request    The holder keeps the reservation whatever     ``holder_elsewhere`` (after
                 for the other bank, where it is out of        its port offers and whatever its slots left,  ``budget``)
                 budget, right after the held read is granted  until the held read is decided without a
                 again, so the reservation is let go at every  replay (R6-1).
                 turn and the read is never answered.

R5-3   serious   A read that waits on the buffer blocks the    The plan now states that the read register    ``write_stream``, message model
                 bank's other line reads, and a held write of  takes the pending reads in turn, one each     (its seeded case of a read that
                 another line ahead of the older writes that   cycle, and that the oldest held entry waits   waits for held writes deadlocks)
                 it waits for stops the buffer.                only for writes ahead of it.

R5-4   serious   Writes timed 3 to 4 cycles apart against a    A write of the holder's line invalidates its  ``write_stream`` (after
                 replayed read find each earlier write         copy instead of updating it, so the read      ``partition``)
                 already written, so each updates the row and  misses and takes its own fill.
                 the read meets it in the table for ever.

R5-5   minor     A replay that the client caused itself (the   Such replays do not mark the client as        ``replay_budget``, ``preload``
                 preload engine at its own two fills, a read   waiting.
                 of a line in its own fill) takes the
                 reservation and replays others' misses.

R5-6   serious   A waiting client keeps offering its read and  The reservation goes round-robin to every     ``budget_of_one`` (after
                 pays a slot for each replay, so with holds    waiting client with a budget in its bank,     ``budget``), ``replay_budget``
                 much longer than its budget lasts it can be   whatever its slots left, and stays until the
                 out of budget at each of its turns.           read is decided (R6-1).

R5-7   serious   A hit that meets a double-bit error is        The error's replay is reported three cycles   ``dbe_order``, ``dbe_miss_fetch``
                 reported as a hit, so no hold is set, and     after the compare and the hold moves to it;   (after ``ecc``)
                 the port's next reads may take effect first.  a read of the port granted two or three
                                                               cycles after it is turned into an order
                                                               replay by its bank, in either bank, and a
                                                               fill it took is freed (R6-3).

R5-8   serious   A miss's line read goes out, a write of its   Writes of a line whose fill has no data yet   ``order_miss_line`` (after
                 line from another port reaches memory first,  are held in the buffer until the data lands,  ``axi_error``), pipeline model
                 and the miss returns it while the port's      so a miss takes effect at its compare.
                 younger hit of another line returned an
                 older value.

R5-9   minor     The changed rules were not in the protocol    Both models now hold the held writes, the     ``make model`` and its seeded
                 models.                                       port's write rule and, in the pipeline        cases
                                                               model, the order hold.

R5-10  serious   A held write whose fill is freed without      Every fill gets its data before it is freed,  ``slow_memory``, ``order_miss_line``,
                 data would stay held for ever.                and the data releases the held writes. A      assertion ``a_drop_untouched``
                                                               fill freed behind a double-bit error is
                                                               freed before the bank's next compare (R6-5).

R5-11  minor     If the hold cleared a cycle late, the held    It clears on the edge that ends the grant     ``replay_bound``, ``order_other_set``
                 read would replay itself for ever.            cycle, as the plan now states.

R5-12  minor     The interface stated the port's write rule    Restated as what is seen on AXI.              (document)
                 as internal state.
=====  ========  ============================================  ============================================  ==================================

Findings on the mend of release 1.4, which keeps the reservation with its holder and replays the reads behind a
double-bit error in the bank, from a review of the changed RTL and the specification, case by case:

=====  ========  ============================================  ============================================  ==================================
ID     Severity  Failing case                                  Fix, or reason for none                       Covered by
=====  ========  ============================================  ============================================  ==================================
R6-1   serious   With budgets of one slot a period, the        The holder keeps the reservation until its    ``budget_of_one`` (after
                 reservation was let go on the grant that      read is decided without a replay, the sweep   ``budget``)
                 spent the holder's budget, and handed to a    runs or the preload walk stops. The pick no
                 client a cycle after its own grant had spent  longer looks at slots left.
                 it, so every held read met another client's
                 reservation and no miss took a fill.

R6-2   serious   A holder whose budget for the bank is zero    Released when the holder's budget for the     argument; ``budget_of_one``'s cases
                 in the running partition is granted only in   bank is zero in the running partition, and    with a client at budget zero reach
                 slots nobody in budget wants, which a full    such a client never takes it. Its reads have  such a holder after a tick but pass
                 bank never has, so it would keep the          no bound, as it has no guarantee.             with the release taken out too,
                 reservation and the bank's fills for ever.                                                  because their bank has spare slots

R6-3   serious   A miss of the port granted two or three       The bank turns such a read into an order      ``dbe_miss_fetch``, ``dbe_order``
                 cycles after a hit that meets a double-bit    replay in the cycle after its compare or the  (after ``ecc``)
                 error compares before the hold moves, takes   next, in either bank: a hit's data is
                 a fill, and is looked up again behind the     dropped and a fill it took is freed before
                 replayed read, so its line is read twice.     its line read and tag write.

R6-4   serious   A double-bit error on an older read of the    None needed: the case cannot arise. While a   argument only; ``holder_older_read``
                 holder's port would move the hold to that     port's hold is set no other read of it can    (after ``ecc``) now sees its read of
                 read, perhaps in the other bank. The held     hit, and a read that compares in the two      LY turned into an order replay
                 read would then wait behind it, and the       cycles before the hold is set is an order
                 older read, with no reservation, could be     replay (R6-3), which starts no wait.
                 replayed by other clients' misses without
                 bound.

R6-5   minor     A fill freed behind a double-bit error might  It is freed in the cycle after the compare    assertion ``a_drop_untouched``
                 already have its line read out, a held        that took it, and the bank's next compare is  (seen failing on a mutant that
                 write or a tag write.                         at least one cycle later, so nothing else     frees another entry, run 47)
                                                               has met it, and it is left out of that
                                                               cycle's line-read and tag-write picks.

R6-6   minor     A second hit of the port, granted two cycles  Its data is dropped before the check, so it   ``dbe_twice`` (after ``ecc``)
                 after one that meets a double-bit error, can  reports no error, and the hold stays with
                 meet the error too and move the hold to the   the older read.
                 younger read.

R6-7   serious   An out-of-budget holder keeps other clients'  The reservation goes idle while its holder    ``walk_keeps_budget`` (after
                 misses in its bank replayed until its next    has no slots left in the bank (R7-1).         ``budget``)
                 grant in budget, most of a period. Core 0
                 keeps its slots but spends them on replays,
                 and loses the misses they pay for.
=====  ========  ============================================  ============================================  ==================================

Findings on the mend of release 1.5, which lets the reservation go idle while its holder is out of slots, from a
review of the changed RTL and the specification, case by case, and from the bench runs of run 49:

=====  ========  ============================================  ============================================  ==================================
ID     Severity  Failing case                                  Fix, or reason for none                       Covered by
=====  ========  ============================================  ============================================  ==================================
R7-1   serious   The preload engine walks a list of bank 0 on  The reservation is active only while its      ``walk_keeps_budget`` (after
                 its 30 slots in the budget example. Once the  holder has slots left in the bank. Out of     ``budget``); fails on release 1.4
                 engine has spent them, it holds the           slots, the holder keeps its turn and the      (10 to 12 misses in some periods)
                 reservation until its next grant after the    bank is left alone until the reload.
                 reload, and core 0 is served 10 to 12 misses
                 in that period instead of 36.

R7-2   serious   With the reservation idle, a holder with one  Its last slot of a period waits until the     ``budget_of_one`` (after
                 slot a period meets at each reload the fills  bank shows room for the held read under the  ``budget``)
                 that others started while it was idle, is     active reservation.
                 replayed in that slot and goes idle again,
                 for ever.

R7-3   serious   A lookup of another client granted two        The reservation stays active for three        argument only; no bench case was
                 cycles before the holder's last slot          cycles after each grant of the holder, and    built that grants in those cycles
                 compares after that grant has spent the       the room is taken only after two cycles of
                 holder's slot, meets no reservation and takes active reservation.
                 the entry that the holder waited for.

R7-4   moderate  Waiting for a bank with no fill at all        A free fill entry is enough until the held    ``budget_of_one``: longest read 224
                 before the last slot, as a first version      read has looked up under the reservation;     to 303 cycles, against 203 to 209
                 did, lets one fill run at a time: with        after that, a free entry and no fill in its   on release 1.4 and 494 to 680 with
                 budgets of one slot the longest read took     set.                                          the first version
                 494 to 680 cycles.

R7-5   moderate  While another client's reservation is         Waiting clients are not granted in a bank     ``walk_keeps_budget``: 36 to 38
                 active, a waiting client's reads in that      where another client's reservation is         misses with the walk at 20 to 30
                 bank are granted and replayed over and over   active, and the holder, after its first       cycles, 35 to 38 without the
                 in its own slots, and the holder's own        lookup under it, is granted there only when   deferral
                 re-offers are replayed until the fills land.  the bank shows room.

R7-6   minor     An older read of the holder that waits for    Accepted: it ends when that fill lands. A     argument only
                 its own fill may be granted when the bank     first version also waited for the holder's
                 shows room for the held read, and is          own fills, which halved core 0's misses in
                 replayed until that fill lands.               flight while it held the reservation (28 a
                                                               period at memory 60 cycles).

R7-7   minor     At memory latencies from 44 cycles, core 0    Accepted: four fill entries per bank bound    ``walk_keeps_budget`` at 20 to 30
                 of the walk case is served 34 to 36 misses a  the misses in flight, as in release 1.3 (33   cycles; the longer latencies were
                 period, below the example's 36.               to 35).                                       run once (run 49), not in CI

R7-8   minor     The bound of a hold now takes one budget      Accepted: the holder's booked slots are its   ``budget_of_one`` (held to 1000
                 period for each slot that the holder spends   own, and bounded by its fills and writes in   cycles in bank 0)
                 on anything but its held read, such as its    flight.
                 own tag writes and response cycles.
=====  ========  ============================================  ============================================  ==================================
