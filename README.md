# Barbacena-SLC

Barbacena-SLC is the system cache of a quad-core flight-control SoC. Four cores and a DMA engine
share 16 KiB of 8-way, write-through cache with 16-byte lines, held in two set-interleaved banks
of five 512x32 data macros and one 256x32 tag macro each, with a thirteenth macro for the preload
table. Flight software runs in fixed windows, one partition each, and every partition owns a
locked way group. While a window runs, a preload engine fills the next partition's group from the
table, and every client is held to its per-bank, per-partition slot budget. The block is one flat
level, `slc`, on sky130 (sky130_fd_sc_hd) in two speed grades on one layout, 100 MHz and 105 MHz,
with a 128-bit AXI4 master to memory and a byte-wide register ring. The functional ECO (revision B, level `slc_eco`) ranks preload fills above
demand writes late in a window. From release 1.1 it is a change in metal only, made on spare
cells that revision A carries in its base (the specification's sections "Spare cells" and
"Metal-only ECO"), so that both revisions share every base mask.

![Routed layout of slc with its spare cells, release run 50](runs/slc_routed.png)

## Release 1.5

**Release 1.5 is commit ad86eaf (tag v1.5), signed off at 100 MHz.** Its release run (run 50,
`runs/50_release.rst`) is `SIGNOFF_GRADES=100 make signoff` on a clean checkout with an empty
build folder and an empty HOME, which runs every check of `make signoff` but the two 105 MHz
levels.

* **SIGNOFF PASS** for `slc` (revision A with its spares), 29 groups: setup +0.327 ns and hold
  +0.088 ns at 10 ns (estimates), 96,138 placed cells, 301.2 mW at tt (estimate);
* **SIGNOFF PASS** for `slc_eco` (revision B in metal only), 30 groups: no cell added, removed,
  moved or resized, 104 spares used, setup +0.328 ns and hold +0.088 ns;
* every project check passed on both revisions but the ring clock's latency at ss, 3.013 ns
  against 3.0 (listed in `signoff/pending`): floorplan (`channels` open), route (setup at the
  105 MHz grade's 9.5 ns met, 0.00 ns on revision A and +0.08 ns on revision B), four-state
  reset, scan shift, idle power (6.6% each), clock tree (`clk` 4.845 ns at ss), equivalence,
  hand-off views (40 items each) and the ECO on halved spares;
* the protocol models' step stopped at once, because this machine lacked the Debian package
  rumur; with it installed, `make model` in the release checkout passed both models;
* a clean-checkout `.ci/run` passed in 41 minutes on ce0b533, whose later commits change
  documents only.

The commits after ad86eaf change no design, constraint, flow or test file: they record the
release.

Release 1.5 mends a fault of release 1.4 found at the ports with inputs that the interface
allows (run 49, `runs/49_idle_reservation.rst`). Release 1.4 kept the fill reservation active
while its holder had no slots left, and the bank replayed every other client's allocating lookup
until the holder's next grant in budget. In the budget example with the preload engine walking a
list of bank 0 on its 30 slots, core 0 was then served 10 to 12 misses in some periods instead of
its 36. Now:

* the reservation is active only while its holder has slots left in the bank; out of slots, the
  holder keeps its turn and the bank takes other clients' fills until the reload;
* after its first lookup under the reservation, and for its last slot of a period, the holder
  is granted only when the bank shows room for its held read, so that budgets of one slot still
  answer every read;
* other clients that wait in that bank are not granted there while another client's
  reservation is active, since their reads would only be replayed.

`walk_keeps_budget`, in the `budget` run, fails on release 1.4's RTL and passes now: core 0 is
served 36 to 38 misses a period with the walk at memory latencies of 20 to 30 cycles, and 41 to 42
when the DMA port misses on its 30 slots instead. Budgets of one slot still answer every read, the
longest in 224 to 303 cycles (203 to 209 on release 1.4). Uncontended hits still take 9 cycles,
the grant and its charge share one cycle, a port still streams min(0.5, depth/9) lines per cycle
at every depth from 2 to 12, and the budget example keeps the other cores' slots (114 to 115 of
110). A review of the mend found eight cases (`doc/design_review.rst`, R7-1 to R7-8). Revision A
is laid out anew and revision B's metal-only change runs again on it; no ECO script or patch was
made unneeded.

## Release 1.4

Release 1.4 is commit 49055df (tag v1.4), signed off at 100 MHz for `slc` and `slc_eco` in run
48 (`runs/48_release.rst`): setup +0.231 ns and hold +0.095 ns at 10 ns, revision B with 108
spares. It kept the fill reservation with its holder until its read was decided, so that budgets
of one slot no longer stopped the block, and turned the reads behind a double-bit error into
order replays, so that their lines are read once (run 47). Its reservation held while its holder
was out of slots is mended in release 1.5.

## Release 1.3

Release 1.3 is commit 45baa3e (tag v1.3), signed off at 100 MHz for `slc` and `slc_eco` in run
46 (`runs/46_release.rst`): setup +0.441 ns and hold +0.069 ns at 10 ns, revision B with 103
spares. It replaced release 1.2's replay token by the fill reservation and the port order hold,
held writes of a line in fill until its data lands, and added an 8x spare buffer beside each
cycles-left register (runs 45 and 46). Its reservation release on a spent budget and its double
fetch behind a double-bit error are mended in release 1.4.

## Release 1.2

Release 1.2 is commit 9793ef7 (tag v1.2), signed off at 100 MHz for `slc` and `slc_eco` in run
44 (`runs/44_release.rst`): setup +0.446 ns and hold +0.067 ns at 10 ns, revision B with 91 spares
and 153 nets. It mended six faults at the ports (run 43), added the 105 MHz grade's levels, which
it did not meet (33 endpoints up to 0.055 ns short at 9.5 ns), and ran revision B's idle-power and
reset checks. Its replay token and same-set ordering are replaced in release 1.3.

## Release 1.1

**Release 1.1 is commit 9d0e821.** It puts 440 spare cells and 62 ties into revision A's base
and makes revision B a change in metal only on them; function does not change in either
revision. Its release run (`runs/41_release.rst`) is `make signoff` on a clean checkout of that
commit with an empty build folder:

* **SIGNOFF PASS** for `slc` (revision A with its spares), 29 groups;
* **SIGNOFF PASS** for `slc_eco` (revision B in metal only), 30 groups, whose frozen check found no cell
  added, removed, moved or resized, and the base layers, via3, met4, via4 and met5 unchanged;
* the project's checks passed: floorplan (with one open item), route, reset, scan shift, idle
  power, clock tree and equivalence on revision A, and route, scan shift and equivalence on
  revision B, whose idle power and reset check were not run then; `check_handoff` read all 36
  items of the hand-off views of each revision, and both protocol models passed (`make model`).

The spares are cells kept for a later change, not logic added to reach a size or a utilization:
16 general clusters by logic density and five pools where revision B lands, with 4,212 um2 of
spares and 232 um2 of ties, apart from the 1.346 mm2 of logic (the specification's section
"Spare cells", run 39). Revision B uses 97 of them (67 gates of its comparator, 10 4x and 20 8x
buffers), reroutes 159 nets on met1 to met3 with every other wire held, and needs new masks for
li1, mcon, met1, via, met2, via2 and met3 only, so its approval can come after revision A's base
layers are taped out (run 40). CI builds and checks both levels, spares and the metal-only ECO
included; a clean-checkout run of `.ci/run` with an empty HOME passed in 21 minutes (1,276 s) on
the release commit.

## Release 1.0

Release 1.0 is commit 2a0523f, and its design builds from that commit. Its release run
(`runs/38_release.rst`) gave SIGNOFF PASS for `slc` (29 groups) and `slc_eco` (30 groups), with
revision B as 93 cells added to revision A's routed layout, and every project check and the
hand-off views of both revisions passing.

The die is 2864 x 2148 um: three columns of unrotated macros, four rows each, with a logic
corridor between the second and the third column that holds the crossbar, both banks' logic and
the AXI master (`runs/31_floorplan_arrangements.rst`). RTL freeze of releases 1.0 and 1.1 is at
commit 9fd1a5c, whose later RTL commits change comments and line wrapping only; releases 1.2,
1.3, 1.4 and 1.5 change the RTL (runs 43, 45, 47 and 49).

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review result is in `doc/design_review.rst`, the integration notes
are in `doc/integration.rst`, and the closure notes of both revisions in `doc/closure.rst`.

## Targets and results

Figures come from release run 50 (`runs/50_release.rst`, commit ad86eaf) unless the row names
another run. Figures that rest on the SRAMs' typical-only timing views are estimates. The 105 MHz
column gives what the same layout reaches at 9.5 ns by the flow's own probes and the route check;
that grade's levels were not run in release 1.5 and are not signed off.

| Target | Specification | 100 MHz (`slc`, `slc_eco`) | 105 MHz (`slc_fast`, `slc_fast_eco`) | Source |
|---|---|---|---|---|
| Core clock, setup | 10 ns / 9.5 ns at ss 1.60 V 100 C, 0.3 ns uncertainty, 5% OCV | +0.327 ns worst (estimate) | +0.082 ns by sign-off's probe in the closing stage; route check 0.00 ns on revision A and +0.08 ns on revision B (not signed off) | slack, check_route |
| Placed timing | at most 0.5 ns short at ss, ideal clock | measured at 9.5 ns | +0.451 ns | check_floorplan |
| Core clock, hold | ss and ff, 0.05 ns uncertainty | +0.088 ns worst | +0.088 ns (probe) | slack |
| Ring clock | 40 ns, asynchronous | met | met (probe) | slack, crossings |
| Port budgets | shares of the period: core 40/45%, DMA 50/50%, AXI 55/55%, timer 50%; ring 16/16 ns | met in both modes | met (probe) | slack, sdc |
| Hit latency | at most 9 cycles | 9 | 9 | bench, workload run |
| Peak throughput | 1 line per cycle | 1.000 | 1.000 | bench, workload run |
| Port throughput | min(0.5, depth/9) lines per cycle | 0.500 at depth 12; 0.222, 0.333, 0.444, 0.500 at depths 2 to 5; 0.500 at 6 to 11 (run 49) | same | bench; `sim-depth` |
| Bandwidth guarantee | each client its budget's slots while others miss | the specification's example at 73 cycles of memory: cores 1 to 3 114, 114, 115 slots of 110; 119 to 126 at depth 2; with the preload engine walking on its own slots, core 0 36 to 38 misses a period at 20 to 30 cycles of memory (the example's 36); with budgets of one slot in a period of 10, every request answered, the longest read 224 to 303 cycles with memory at 2 to 60 (run 49) | same RTL | `replay_budget`, `walk_keeps_budget`, `budget_of_one` |
| Queue depth | 2 to 12, planned 8 | 12 on every port | 12 | bench, workload run |
| Size | about 80,000 cells | 61,071 synthesized cells at `QUEUE_DEPTH` 12, nothing padded and no function cut; 96,138 placed cells | same layout | size and figures |
| Spare cells | a later fix in metal only | 464 spares and 86 ties, 4,895 um2 | same | check_floorplan |
| Outline | 4:3 rectangle, at most 7 mm2; die area at most 6,160,000 um2 | 2864 x 2148 um, 6.152 mm2 | same | goals |
| Utilization | 55% (floorplan check band 53 to 57%) | 53.2% with the spares, 53.0% without | same | check_floorplan |
| Clock tree, clk | mean latency 5.5 / 2.5 ns, skew 0.8 / 0.4 ns at ss / ff | 4.845 / 1.769 ns, 0.623 / 0.219 ns | same tree | check_clock_tree |
| Clock tree, ring_clk | mean latency 3.0 / 1.5 ns, skew 0.3 / 0.15 ns at ss / ff | **3.013 ns (open)** / 1.104 ns, 0.062 / 0.032 ns | same tree | check_clock_tree |
| Equivalence | final netlist equal to synthesis and RTL | equal for both revisions | same netlists | equiv, rtl, make equivalence |
| Signal layers | met1 to met4, straps met4 and met5 | met1 to met4 | same | routing |
| IR drop | 3% per rail with 8 mW per macro | 0.103% worst rail (estimate, fed over every met5 pin shape) | | ir |
| Power, workload | | 301.2 mW at tt (estimate) | | power |
| Idle standard-cell power | at most 15% of full load | 6.6% for each revision (12.45 of 188.77 mW and 12.47 of 188.80 mW at tt, estimates) | | check_idle_power, check_idle_power_eco |
| Slew, capacitance | Liberty and 0.75 ns | met at every corner in both modes | met (probe) | electrical |
| Antennas, DRC, LVS | clean | clean (density not checked) | same layout | antenna, drc, lvs |
| Testbench | self-checking | 12 runs with 20 tests of the port and reservation mends in them, pass in both revisions at depths 12 and 2 (the `budget` run's depth-2 case aside); coverage 99.8% of lines, 99.3% of branches; mutants 93.3% of all, 100% of control | same RTL | bench, coverage, mutants |
| Protocol models | no error | both models pass (3,737,805 and 12,829,052 states), run by hand in the release checkout | | make model |
| Revision B | same limits, up to 300 cells added or moved | SIGNOFF PASS; no cell added, removed, moved or resized, 104 spares used (67 comparator gates, 27 input, 2 output and 8 repair buffers), 160 nets changed on met1 to met3 and 24 more in the repair round, base layers and via3 to met5 unchanged; setup +0.328 ns, hold +0.088 ns | | slc_eco, frozen |

## What is signed off, what is open

Signed off in run 50: revision A (`slc`) with its spares and revision B (`slc_eco`) in metal
only, at the locked 100 MHz limits, with the hand-off views of both (`make handoff`: GDS, LEF,
netlist, SDC of `func` at each grade and of `shift`, and Liberty and SPEF at ss and ff, each
corner's views written in a session of its own).

Open, each with its figure in `signoff/pending`:

* `check_clock_tree.ring_clk_slow`: the ring clock's mean register latency at ss is 3.013 ns
  against 3.0 (skew 0.062 ns against 0.3). The placer puts the ring bridge at the foot of the
  corridor beside the AXI master, about 2 mm of clock wire from the `ring_clk` pin, where the
  floorplan plans it beside the pin. Two trial layouts that moved it there met route faults in
  the closing stage and in revision B's ECO, so the move is not in this release
  (`doc/closure.rst`, run 49). The ring clock has over 17 ns of setup slack at 40 ns.
* `check_floorplan.channels`, the floorplan's own count of wires on tracks, over its 70% rule at
  the corridor's foot (88%) and in a 40 um channel of the lowest row gap (96%). The detailed
  route left no violation there.
* The 105 MHz grade: its levels were not run in release 1.5, which asks nothing of them. The
  route check, which times at 9.5 ns, passes on both revisions (0.00 ns and +0.08 ns).

Weaknesses, not limits that fail:

* The clock tree's ss latency rests on the placement: 6.491 ns on a trial layout of release 1.3,
  5.400 ns on its release layout, 5.436 ns on release 1.4's and 4.845 ns on release 1.5's,
  against 5.5 ns (R4-4, run 45), and no setting of the tree builder tried held it on every
  placement. The ring clock's tree rests on where the placer puts the ring bridge (above).
* The bound of a replayed read takes one budget period for each slot that its holder spends on
  anything but the held read, such as its own tag writes and response cycles (R7-8): with
  budgets of one slot in a period of 10, the longest read went from 203 to 209 cycles in release
  1.4 to 224 to 303. A client with a zero budget for the bank never holds the reservation, and
  its replayed reads have no bound. The case of a zero-budget holder (R6-2) and the reservation's
  three active cycles after a holder's grant (R7-3) rest on arguments.
* From 44 cycles of memory, core 0 of the budget example is served 34 to 36 misses a period
  with the preload engine walking, not always the example's 36, because four fill entries a
  bank bound the misses in flight (33 to 35 on release 1.3). `walk_keeps_budget` checks 20 to
  30 cycles; the longer latencies were run once (R7-7, run 49).
* An older read of the reservation's holder that waits for its own fill may be granted, and
  replayed, while the bank shows room for the held read (R7-6).
* Writes wait on reads: a write of a line whose line read has not returned holds the
  write-through buffer, and a port's write waits for its older reads' data.
* The closing stage needs several rounds, and each round's edits can leave a slew miss that only
  the next round's probe finds (run 43a); the last round is judged by sign-off alone. On a trial
  layout of release 1.5 the misses grew in every round (run 49).
* By the review's counts the row gaps carry up to 90% of their horizontal tracks, the corridor
  below its head 79% and the north strip 62% (FP-01, FP-03, FP-04).
* Two mutants survive: 7 of release 1.0 (reasons in `runs/38_release.rst`) and 28 (release 1.3's
  27 under a new number), which no output can see by the argument in
  `runs/45_replay_order_mend.rst` (not proved).
* The `budget` run's case of one bank per pair expects more hits than a depth-2 port can take, so
  that run fails at depth 2; the build's depth is 12.
* The memory model of the testbench answers a read that races a write with the newer data only
  half the time unless a test asks for it, so order cases that rest on the returned value alone
  are weak; the ordering runs also check the order at the AXI side.

## Use

The test command, which CI runs, is

    make ci

It runs, side by side where they are independent, the configurations' and tool-name checks,
sign-off's lock, design, bench, coverage and mutant checks of both revisions (lock, design and
bench at the 105 MHz grade), revision B's synthesis, the port rate test at queue depths 2 to
5 and, at depth 2, the budget example, budgets of one slot, the misses behind double-bit errors
and the preload walk beside core 0's misses, the four-state reset check of both revisions and
the layout flow at full size (placement, the floorplan check, the early sign-off of both modes,
routing, the closing stage with its sign-off probes, and the routed design's checks). Then
revision A's equivalence check runs beside revision B's ECO on the routed database, its router
checks (its route check on sign-off's extraction of its layout), its equivalence with the
patched RTL and its early sign-off. It ends with a line of passes and failures.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make finish` | synthesis, the layout to placement, the layout to GDS (`build/slc/`) |
| `make fix` | the layout to the fix stage on the routed database (`build/slc/fix.odb`): port buffers, slew, load and setup repair, antenna diodes (run 22); the trim stage (`build/slc/trim.odb`) and the closing stage's rounds (`build/slc/close_1.odb` to `close_3.odb`, each after sign-off's slack and electrical checks of the layout before it, run 28) follow it on the way to fill |
| `make signoff` | the release run: both revisions to GDS, the sign-off command for each of the four levels, one at a time, with its record, the project's own checks and the hand-off views of both (`scripts/signoff_all.sh`, logs in `build/release/`); `SIGNOFF_GRADES=100` leaves out the two 105 MHz levels |
| `make eco-spares-cut` | revision B's ECO on a copy of revision A with every second spare taken out, which must stop for want of spares |
| `make model` | the Murphi models of the protocol (outside CI; needs the Debian package rumur) |
| `make picture` | pictures and density maps of the placed design |
| `make counts` | wires between units, macro edges and die sides of the netlist, and their load on each channel of the floorplan (`build/slc/reports/channels.txt`) |
| `make equivalence` | the flow's newest netlist against the RTL |
| `make check-scan` | scan shift through every stitched chain of the final netlist |
| `make check-idle-power` | idle standard-cell power against full load, from gate-level runs of the final netlist (limit 15%) |
| `make check-clock-tree` | insertion delay and skew of each clock at the slow and fast corners (`build/slc/reports/clock_tree_*.txt`) |
| `make handoff` | the hand-off views of both revisions in `build/slc/handoff/` and `build/slc_eco/handoff/`: GDS, LEF, netlist, SDC of each mode, and Liberty and SPEF at the slow and fast corners, then `check_handoff` on each |
| `make eco` | revision B: the patched RTL and bench, their synthesis, and the metal-only ECO on the routed layout's spare cells to GDS (`build/slc_eco/`) |
| `make equivalence-eco` | revision B's routed netlist against its patched RTL |
| `make check-route-eco` | revision B's routing targets, timed on sign-off's probe of its layout |
| `make check-idle-power-eco`, `make check-reset-x-eco` | revision B's idle power from its own netlist under its own testbench, and the four-state reset check of its patched RTL |
| `make -f tools/sim.mk sim-depth` | the port rate test in testbench builds at queue depths 2 to 5 (`SIM_DEPTHS`), and `replay_budget`, `budget_of_one`, `dbe_miss_fetch`, `dbe_twice` and `walk_keeps_budget` at depth 2 |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs
changes.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/slc.toml` and, for revision
B, `signoff/slc_eco.toml`, and at the 105 MHz grade in `signoff/slc_fast.toml` and
`signoff/slc_fast_eco.toml` (written by `scripts/grade_configs.py`), with the locked limits in
`signoff/*.limits.toml`. Synthesis, place and route,
simulation and equivalence run on the team's tools, which `tools/README.rst` names with their
versions and steps. Pictures and the GDS merge use OpenROAD and KLayout, the testbench also runs
in Verilator, and the protocol models need Rumur. The process kit is sky130A with
sky130_fd_sc_hd and sky130_sram_macros.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and reference model |
| `model/` | Murphi protocol models |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks and CI |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and pending list |
| `doc/` | specification, interface, review, integration and closure notes |
| `runs/` | run table, run records, pictures |
| `tests/cases/` | bad inputs that the project's checks must fail on |
