# Barbacena-SLC

Barbacena-SLC is the system cache of a quad-core flight-control SoC. Four cores and a DMA engine
share 16 KiB of 8-way, write-through cache with 16-byte lines, held in two set-interleaved banks
of five 512x32 data macros and one 256x32 tag macro each, with a thirteenth macro for the preload
table. Flight software runs in fixed windows, one partition each, and every partition owns a
locked way group. While a window runs, a preload engine fills the next partition's group from the
table, and every client is held to its per-bank, per-partition slot budget. The block is one flat
level, `slc`, on sky130 (sky130_fd_sc_hd) at 100 MHz, with a 128-bit AXI4 master to memory and a
byte-wide register ring. The functional ECO (revision B, level `slc_eco`) ranks preload fills above
demand writes late in a window. From release 1.1 it is a change in metal only, made on spare
cells that revision A carries in its base (the specification's sections "Spare cells" and
"Metal-only ECO"), so that both revisions share every base mask.

![Routed layout of slc with its spare cells, release run 41](runs/slc_routed.png)

## The 105 MHz grade (release 1.2, in progress)

The part is to ship in two speed grades on one layout per revision: 100 MHz (levels `slc` and
`slc_eco`, clk at 10 ns) and 105 MHz (levels `slc_fast` and `slc_fast_eco`, clk at 9.5 ns, every
core-clock port budget the same share of the period; the specification's section "Speed
grades"). **Release 1.2 is not made yet, and the 105 MHz grade is not signed off.** The latest
release is still 1.1 below.

Done on main (run record `runs/42_speed_grade.rst`; the layout figures come from run 42d,
built with the flow of commit 23feb43):

* The limits of `slc_fast` and `slc_fast_eco` are in `signoff/`; `scripts/grade_configs.py`
  writes their configurations from `slc.toml` and `slc_eco.toml`. `constraints/func.sdc` (10 ns)
  and `constraints/func_fast.sdc` (9.5 ns) share `func_common.sdc`, which gives the budgets as
  shares of the period. The hand-off views carry `slc_func.sdc` (100 MHz), `slc_func_fast.sdc`
  (105 MHz) and `slc_shift.sdc` (both grades).
* Release 1.1's layout at 9.5 ns: setup -0.214 ns, 442 of 71,192 endpoints short (sign-off's
  timing group). The flow now closes revision A at 9.5 ns: on the layout of run 42 sign-off's
  probe (slack and electrical) passes at 9.5 ns with setup +0.088 ns and hold +0.107 ns, and
  at 10 ns with setup +0.361 ns (estimates, typical SRAM views), with no RTL change. The
  project's floorplan, route, clock-tree, scan and equivalence checks pass on it, with
  `utilization_logic` and `channels` open; the clock tree's ss latency is 5.445 ns against
  5.5 ns, 55 ps to spare (0.29 ns on release 1.1's layout). The cures were in the flow: port clock
  gates held in place while the tree is built, port gate enables taken from the front of their
  port's buffer tree, and the spare pools set out clear of the general spare clusters.
* Revision B's metal-only ECO routes on that layout (92 spares used, 155 nets changed).
  Sign-off's frozen, slack and electrical checks of `slc_fast_eco` pass on it: no base-layer
  cell added, removed, moved or resized, via3 to met5 unchanged, setup +0.085 ns and hold
  +0.107 ns at 9.5 ns; its route check and its equivalence with the patched RTL pass.
* `make signoff` runs all four levels one at a time; CI runs lock, design and bench on the
  105 MHz levels, the early checks of both grades and `tools/check_names.sh`.

Open for release 1.2: the whole sign-off of the four levels on the new layouts and the release
run from a clean checkout; `check_floorplan.utilization_logic` (52.8% without the spares, under
the band's 53%, in `signoff/pending`); the closure and integration notes for the grade, and the
review rows of release 1.1's findings (R4-1 to R4-5; R4-1, the tool names outside `tools/`, is
fixed and checked in CI). The figures of the tables below are release 1.1's unless a row says
otherwise.

## Release 1.1

**Release 1.1 is commit 9d0e821.** It puts 440 spare cells and 62 ties into revision A's base
and makes revision B a change in metal only on them; function does not change in either
revision. Its release run (`runs/41_release.rst`) is `make signoff` on a clean checkout of that
commit with an empty build folder:

* **SIGNOFF PASS** for `slc` (revision A with its spares), 29 groups;
* **SIGNOFF PASS** for `slc_eco` (revision B in metal only), 30 groups, whose frozen check found no cell
  added, removed, moved or resized, and the base layers, via3, met4, via4 and met5 unchanged;
* every project check passed on both revisions (floorplan with one open item, route, reset,
  scan shift, idle power, clock tree, equivalence), `check_handoff` read all 36 items of the
  hand-off views of each revision, and both protocol models passed (`make model`).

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
the AXI master (`runs/31_floorplan_arrangements.rst`). RTL freeze is at commit 9fd1a5c, and the
RTL commits after it change comments and line wrapping only.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review result is in `doc/design_review.rst`, the integration notes
are in `doc/integration.rst`, and the closure notes of both revisions in `doc/closure.rst`.

## Targets and results

Figures come from release run 41 unless the row names another run. Figures that rest on the
SRAMs' typical-only timing views are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 10 ns at ss 1.60 V 100 C, 0.3 ns uncertainty, 5% OCV | +0.172 ns worst (estimate) | slack |
| Placed timing | at most 0.5 ns short at ss, ideal clock | +0.537 ns | check_floorplan |
| Core clock, hold | ss and ff, 0.05 ns uncertainty | +0.065 ns worst | slack |
| Ring clock | 40 ns, asynchronous | met | slack, crossings |
| Port budgets | core 4.0/4.5, DMA 5.0/5.0, AXI 5.5/5.5, timer 5.0, ring 16/16 ns | met in both modes | slack, sdc |
| Hit latency | at most 9 cycles | 9 | bench, workload run |
| Peak throughput | 1 line per cycle | 1.000 | bench, workload run |
| Port throughput | min(0.5, depth/9) lines per cycle | 0.500 at depth 12 | bench, workload run |
| Queue depth | 2 to 12, planned 8 | 12 on every port | bench, workload run |
| Size | about 80,000 cells | 60,922 synthesized cells at `QUEUE_DEPTH` 12, nothing padded and no function cut; 92,773 placed cells, 1.396 mm2 with the spares | size and figures |
| Spare cells | a later fix in metal only | 440 spares and 62 ties, 4,444 um2 (0.33% of the cells) | check_floorplan, run 39 |
| Outline | 4:3 rectangle, at most 7 mm2; die area at most 6,160,000 um2 | 2864 x 2148 um, 6.152 mm2 | goals |
| Utilization | 55% (floorplan check band 53 to 57%) | 53.2% with the spares, 53.0% without | check_floorplan |
| Clock tree, clk | mean latency 5.5 / 2.5 ns, skew 0.8 / 0.4 ns at ss / ff | 5.209 / 1.901 ns, 0.404 / 0.140 ns | check_clock_tree |
| Clock tree, ring_clk | mean latency 3.0 / 1.5 ns, skew 0.3 / 0.15 ns at ss / ff | 2.731 / 0.984 ns, 0.020 / 0.019 ns | check_clock_tree |
| Equivalence | final netlist equal to synthesis and RTL | equal, the spare flops in | equiv, rtl, make equivalence |
| Signal layers | met1 to met4, straps met4 and met5 | met1 to met4 | routing |
| IR drop | 3% per rail with 8 mW per macro | 0.103% worst rail (estimate, fed over every met5 pin shape) | ir |
| Power, workload | | 304.5 mW at tt (estimate) | power |
| Idle standard-cell power | at most 15% of full load | 6.5% (12.5 of 193.1 mW at tt, estimate, spare flops clocked) | check_idle_power |
| Slew, capacitance | Liberty and 0.75 ns | met at every corner in both modes | electrical |
| Port buffers | a buffer at every port that switches | every port buffered | electrical |
| Antennas | no net over the ratio | none | antenna |
| DRC | clean | clean (density not checked) | drc |
| LVS | clean | clean | lvs |
| Testbench | self-checking, 12 runs | pass; coverage 99.6% of lines, 99.0% of branches; mutants 96.7% (all) and 95% (control) | bench, coverage, mutants |
| Protocol models | no error | both models pass (4,714,076 and 15,753,586 states) | make model |
| Revision B | same limits, up to 300 cells added or moved | SIGNOFF PASS; no cell added, removed, moved or resized, 97 spares used, 159 nets rerouted on met1 to met3, base layers and via3 to met5 unchanged; setup +0.171 ns, hold +0.063 ns | run 41, slc_eco, frozen | slc_eco |

## What is signed off, what is open

Signed off in run 41: revision A (`slc`) with its spares and revision B (`slc_eco`) in metal
only, at the locked limits, with the hand-off views of both (`make handoff`: GDS, LEF, netlist,
SDC of `func` and `shift`, and Liberty and SPEF at ss and ff, each corner's views written in a
session of its own).

Open, with its figure in `signoff/pending`: `check_floorplan.channels`, the floorplan's own
count of wires on tracks, over its 70% rule at the corridor's foot (82%, and 101% in the 40 um
slot west of the table). No spare or repair cell stands in the slot. The trial route had no
overflow there and the detailed route no violation (runs 31, 36, 39 and 41).

Weaknesses, not limits that fail:

* By the review's counts the row gaps carry up to 90% of their horizontal tracks, the corridor
  below its head 79% and the north strip 62% (FP-01, FP-03, FP-04), which leaves little room for
  change there.
* Utilization is 53.2% with the spares and 53.0% without, inside the band but under 55%,
  because the outline was fixed from the 1.401 mm2 of cells of trial t12.
* The clock tree meets its ss latency target with 0.29 ns to spare, but missed it by 38 ps on the
  placement of run 34 and by 67 ps with the spare flops on the clock port's net (run 39a), so
  its margin depends on the placement and on where new sinks hang.
* Each port's clock gate takes `req_valid` from its pin against the gate's early clock; at the
  port budgets that path has +0.467 to +1.589 ns at ss (run 39, `doc/integration.rst`).
* Revision B's nets are routed among held wires, and the Q nets that it reroutes came out up to
  2.8 times their old length; a repair round buffers those that pass 90% of the slew limit. A
  later change there has less room than revision B had.
* Two mutants survive on both levels, with their reasons in `runs/38_release.rst`: an ECC
  check-bit term that no syndrome reachable at the ports exercises (7), and the arbiter's drain
  condition, which only changes a REGION_BASE write in the drain's last cycle, a cycle that the
  testbench cannot aim at across the ring crossing (99).
* The memory model of the testbench answers a read that races a write with the newer data only
  half the time, so order cases that rest on the returned value alone are weak; the ordering run
  also checks the order at the AXI side.

## Use

The test command, which CI runs, is

    make ci

It runs, side by side where they are independent, the configurations' and tool-name checks,
sign-off's lock, design, bench, coverage and mutant checks of both revisions (lock, design and
bench at the 105 MHz grade), revision B's synthesis, the four-state reset check and the
layout flow at full size (placement, the floorplan check, the early sign-off of both modes,
routing, the closing stage with its sign-off probes, and the routed design's checks). Then
revision A's equivalence check runs beside revision B's ECO on the routed database, its router
checks, its equivalence with the patched RTL and its early sign-off. It ends with a line of
passes and failures.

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
