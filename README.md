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

![Routed layout of slc with its spare cells, release run 44](runs/slc_routed.png)

## Release 1.2

**Release 1.2 is commit 9793ef7, signed off at 100 MHz.** Its release run (run 44,
`runs/44_release.rst`) is `make signoff` on a clean checkout of that commit with an empty build
folder and an empty HOME.

* **SIGNOFF PASS** for `slc` (revision A with its spares), 29 groups: setup +0.446 ns and hold
  +0.067 ns at 10 ns (estimates);
* **SIGNOFF PASS** for `slc_eco` (revision B in metal only, 91 spares used and 153 nets changed),
  30 groups, whose frozen check found no cell added, removed, moved or resized and the base
  layers, via3, met4, via4 and met5 unchanged;
* the 105 MHz levels `slc_fast` and `slc_fast_eco` are **not signed off**: on this layout 33
  endpoints miss 9.5 ns by up to 0.055 ns. Sign-off's whole run of `slc_fast` failed slack
  (-0.054 ns, 26 endpoints) and power and IR drop, whose workload ran at 10 ns (the 105 MHz
  configurations now pass the bench 9.5 ns, and power then passes: 305.4 mW); `slc_fast_eco` was
  stopped before its first result.

The release run took three tries (44a to 44c), each after a fault that the one before had
found in the flow: a spare flop on the raw reset, which sign-off's crossings check failed, and a
closing round that left 2,319 nets without wire.

Release 1.2 brings three changes over release 1.1.

* **Mends at the ports** (run 43, `runs/43_port_and_replay_mends.rst`). Six defects found at the
  ports with legal inputs, in both revisions: a port's second read of a word could return an
  older value than its first; the round robin could starve a client while two others
  alternated between the banks; a replayed read could be replayed without bound; a tick while
  the preload engine read its table broke the next walk; a tick during a region change or the
  sweep after reset was lost; and a port missed its rate at queue depths 2 to 5. Each has a
  testbench test that failed on release 1.1's RTL and passes now (the port rate one at
  `QUEUE_DEPTH` 2 to 5 as well, in CI). The RTL now keeps one round-robin order per bank, hands
  a replay token round the clients whose reads are replayed, makes younger reads of a replayed
  read's set wait and look up again after it, frees a port entry when its response reaches
  the pins, and drops the preload engine's table read at a tick. The specification and the
  interface describe each rule.
* **The 105 MHz grade**: levels `slc_fast` and `slc_fast_eco`, clk at 9.5 ns with every port
  budget the same share of the period (the specification's section "Speed grades", run 42).
  The flow builds one layout of each revision for both grades, times it at 9.5 ns and probes it
  with sign-off's checks; run 43b closed at 9.5 ns, but the release layout does not (open).
* **Revision B's own checks**: `make signoff` now runs the idle-power check on revision B's
  final netlist under its own testbench (`make check-idle-power-eco`) and the four-state reset
  check on its patched RTL (`make check-reset-x-eco`); CI runs the reset check of both.

The project's own checks of run 44, by revision:

| Check | Revision A | Revision B |
|---|---|---|
| floorplan | pass, `channels` open | (revision A's placement) |
| route | pass, setup at 9.5 ns open (-0.20 ns on the router's extraction) | pass, setup at 9.5 ns open (-0.06 ns on sign-off's extraction) |
| four-state reset | pass (23 control outputs known) | pass (23 control outputs known) |
| scan shift | pass (17 chains) | pass (17 chains) |
| idle power | pass, 6.5% (12.153 of 185.707 mW at tt, estimate) | pass, 6.5% (12.164 of 185.737 mW at tt, estimate) |
| clock tree | pass (`clk` 4.724 ns at ss) | (revision A's tree, held by the frozen check) |
| equivalence | final netlist equal to the RTL | ECO's netlist equal to the patched RTL |
| hand-off views | 40 of 40 items | 40 of 40 items |
| ECO on halved spares | stops for want of spares, as it must | |
| protocol models | both pass | (same protocol) |

The route checks' setup item times each layout at the flow's 9.5 ns; the run itself gave them
FAIL, and the item is listed open in `signoff/pending` since, with the 105 MHz grade.

No ECO script was made unneeded by this release: revision A is laid out anew from the mended
RTL, and revision B's metal-only change runs again on its spares (`flow/eco.tcl`), as in
release 1.1.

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
commit 9fd1a5c, whose later RTL commits change comments and line wrapping only; release 1.2
changes the RTL (run 43).

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review result is in `doc/design_review.rst`, the integration notes
are in `doc/integration.rst`, and the closure notes of both revisions in `doc/closure.rst`.

## Targets and results

Figures come from release run 44 (`runs/44_release.rst`, commit 9793ef7) unless the row names
another run. Figures that rest on the SRAMs' typical-only timing views are estimates. The
105 MHz column gives what the same layout reaches at 9.5 ns; that grade is not signed off.

| Target | Specification | 100 MHz (`slc`, `slc_eco`) | 105 MHz (`slc_fast`, `slc_fast_eco`) | Source |
|---|---|---|---|---|
| Core clock, setup | 10 ns / 9.5 ns at ss 1.60 V 100 C, 0.3 ns uncertainty, 5% OCV | +0.446 ns worst (estimate) | **-0.055 ns, 33 endpoints short** (run 44 listing; -0.054 ns by sign-off's probe) | slack |
| Placed timing | at most 0.5 ns short at ss, ideal clock | measured at 9.5 ns | +0.422 ns | check_floorplan |
| Core clock, hold | ss and ff, 0.05 ns uncertainty | +0.067 ns worst | +0.067 ns | slack |
| Ring clock | 40 ns, asynchronous | met | met | slack, crossings |
| Port budgets | shares of the period: core 40/45%, DMA 50/50%, AXI 55/55%, timer 50%; ring 16/16 ns | met in both modes | met (worst port path +0.430 ns) | slack, sdc |
| Hit latency | at most 9 cycles | 9 | 9 | bench, workload run |
| Peak throughput | 1 line per cycle | 1.000 | 1.000 | bench, workload run |
| Port throughput | min(0.5, depth/9) lines per cycle | 0.500 at depth 12; 0.222, 0.333, 0.444, 0.500 at depths 2 to 5 | same | bench; `sim-depth` |
| Queue depth | 2 to 12, planned 8 | 12 on every port | 12 | bench, workload run |
| Size | about 80,000 cells | 63,187 synthesized cells at `QUEUE_DEPTH` 12, nothing padded and no function cut; 97,408 placed cells | same layout | size and figures |
| Spare cells | a later fix in metal only | 440 spares and 62 ties, 4,444 um2 | same | check_floorplan |
| Outline | 4:3 rectangle, at most 7 mm2; die area at most 6,160,000 um2 | 2864 x 2148 um, 6.152 mm2 | same | goals |
| Utilization | 55% (floorplan check band 53 to 57%) | 53.8% with the spares, 53.7% without | same | check_floorplan |
| Clock tree, clk | mean latency 5.5 / 2.5 ns, skew 0.8 / 0.4 ns at ss / ff | 4.724 / 1.727 ns, 0.451 / 0.167 ns | same tree | check_clock_tree |
| Clock tree, ring_clk | mean latency 3.0 / 1.5 ns, skew 0.3 / 0.15 ns at ss / ff | 2.632 / 0.978 ns, 0.033 / 0.017 ns | same tree | check_clock_tree |
| Equivalence | final netlist equal to synthesis and RTL | equal for both revisions | same netlists | equiv, rtl, make equivalence |
| Signal layers | met1 to met4, straps met4 and met5 | met1 to met4 | same | routing |
| IR drop | 3% per rail with 8 mW per macro | 0.103% worst rail (estimate, fed over every met5 pin shape) | | ir |
| Power, workload | | 296.4 mW at tt (estimate) | | power |
| Idle standard-cell power | at most 15% of full load | 6.5% for each revision (12.2 of 185.7 mW at tt, estimate) | | check_idle_power, check_idle_power_eco |
| Slew, capacitance | Liberty and 0.75 ns | met at every corner in both modes | met (probe) | electrical |
| Antennas, DRC, LVS | clean | clean (density not checked) | same layout | antenna, drc, lvs |
| Testbench | self-checking | 12 runs with 6 tests of the port defects in them, pass; coverage 99.5% of lines, 98.9% of branches; mutants 90% (all and control) | same RTL | bench, coverage, mutants |
| Protocol models | no error | both models pass (4,714,076 and 15,753,586 states) | | make model |
| Revision B | same limits, up to 300 cells added or moved | SIGNOFF PASS; no cell added, removed, moved or resized, 91 spares used, 153 nets changed on met1 to met3, base layers and via3 to met5 unchanged; setup +0.446 ns, hold +0.068 ns | -0.054 ns by sign-off's probe | slc_eco, frozen |

## What is signed off, what is open

Signed off in run 44: revision A (`slc`) with its spares and revision B (`slc_eco`) in metal
only, at the locked 100 MHz limits, with the hand-off views of both (`make handoff`: GDS, LEF,
netlist, SDC of `func` at each grade and of `shift`, and Liberty and SPEF at ss and ff, each
corner's views written in a session of its own).

Open, each with its figure in `signoff/pending`:

* The 105 MHz grade. On the placement of release 1.2 the closing rounds did not repair the banks'
  lookup result to `victim_pointer`: 33 endpoints miss 9.5 ns by up to 0.055 ns (run 44), where
  run 43b's placement had passed with +0.041 ns. Sign-off's `slc_fast` fails slack, and the
  route check, which times at 9.5 ns, lists `flow.setup_slack`.
* `check_floorplan.channels`, the floorplan's own count of wires on tracks, over its 70% rule at
  the corridor's foot (73%, and 80% in the 40 um slot west of the table). The detailed route
  left no violation there.

Weaknesses, not limits that fail:

* The closing stage needs several rounds, and each round's edits can leave a slew miss that only
  the next round's probe finds (run 43a); the last round is judged by sign-off alone.
* The clock tree's ss latency rests on the placement: 6.963 ns on run 43b's placement, over its
  target, and 4.724 ns on the release's (R4-4).
* Revision B's input buffers took all 22 buffers of the comparator's pool and two more; on run
  43a's placement the ECO stopped for want of one within 120 um of a `cycles_left` register.
* The replay token bounds a replayed read only while its client is in budget; a client out of
  budget waits for its next reload, and a token holder blocks the other clients' lookups in
  that bank (in the workload run of the token's first version, a bank was blocked to the other
  clients 31% of the time).
* By the review's counts the row gaps carry up to 90% of their horizontal tracks, the corridor
  below its head 79% and the north strip 62% (FP-01, FP-03, FP-04).
* Five mutants survive on both levels: 7 and 102 of release 1.0 (reasons in
  `runs/38_release.rst`), and 23, 30 and 106 of the port and bank mends (reasons in
  `runs/43_port_and_replay_mends.rst`: one is equivalent, two change only timing within the
  tested bounds).
* The memory model of the testbench answers a read that races a write with the newer data only
  half the time, so order cases that rest on the returned value alone are weak; the ordering run
  also checks the order at the AXI side.

## Use

The test command, which CI runs, is

    make ci

It runs, side by side where they are independent, the configurations' and tool-name checks,
sign-off's lock, design, bench, coverage and mutant checks of both revisions (lock, design and
bench at the 105 MHz grade), revision B's synthesis, the port rate test at queue depths 2 to
5, the four-state reset check of both revisions and the layout flow at full size (placement, the floorplan check, the early sign-off of both modes,
routing, the closing stage with its sign-off probes, and the routed design's checks). Then
revision A's equivalence check runs beside revision B's ECO on the routed database, its router
checks (its route check on sign-off's extraction of its layout), its equivalence with the
patched RTL and its early sign-off. It ends with a line of passes and failures.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make finish` | synthesis, the layout to placement, the layout to GDS (`build/slc/`) |
| `make fix` | the layout to the fix stage on the routed database (`build/slc/fix.odb`): port buffers, slew, load and setup repair, antenna diodes (run 22); the trim stage (`build/slc/trim.odb`) and the closing stage's rounds (`build/slc/close_1.odb` to `close_3.odb`, each after sign-off's slack and electrical checks of the layout before it, run 28) follow it on the way to fill |
| `make signoff` | the release run: both revisions to GDS, the sign-off command for each of the four levels, one at a time, with its record, the project's own checks and the hand-off views of both (`scripts/signoff_all.sh`, logs in `build/release/`) |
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
| `make -f tools/sim.mk sim-depth` | the port rate test in testbench builds at queue depths 2 to 5 (`SIM_DEPTHS`) |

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
