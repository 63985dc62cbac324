# Barbacena-SLC

Barbacena-SLC is the system cache of a quad-core flight-control SoC. Four cores and a DMA engine
share 16 KiB of 8-way, write-through cache with 16-byte lines, held in two set-interleaved banks
of five 512x32 data macros and one 256x32 tag macro each, with a thirteenth macro for the preload
table. Flight software runs in fixed windows, one partition each, and every partition owns a
locked way group. While a window runs, a preload engine fills the next partition's group from the
table, and every client is held to its per-bank, per-partition slot budget. The block is one flat
level, `slc`, on sky130 (sky130_fd_sc_hd) at 100 MHz, with a 128-bit AXI4 master to memory and a
byte-wide register ring. The functional ECO (revision B, level `slc_eco`) ranks preload fills above
demand writes late in a window. It is a patch in `eco/` and a script on the routed revision A
layout, described in the specification's section "Revision B".

![Routed layout of slc, run 09](runs/slc_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review result is in `doc/design_review.rst`, and the integration notes
are in `doc/integration.rst`.

**Status: not signed off.** The layout is routed at full size and the first whole sign-off run
(SIGNOFF FAIL, 17 checks passed) is in `runs/11_first_signoff.rst`. It failed on setup slack,
slew, an antenna net, the port buffers, two shorts with one DRC marker, and the final netlist's
equivalence at one macro input with the gate-level runs, power and IR drop behind it. The flow
now keeps the synthesized logic in its repairs, and on the next layout (run 14) equivalence and
structure pass, while setup, slew, antennas, port buffers and router markers stay open. Every
miss is listed in `signoff/pending`. RTL freeze is not declared.

## Targets and results

Figures come from the whole sign-off run `full1` (runs/11_first_signoff.rst) on the layout of
run 09, made from the RTL of commit 345f5e9 with the flow of commit 68838c1, and from the partial
sign-off runs `snap3` on run 14, the layout that CI built from commit 47552e3
(runs/14_kept_logic.rst). Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 10 ns at ss 1.60 V 100 C, 0.3 ns uncertainty, 5% OCV | -1.14 ns worst, 1,083 endpoints (estimate); -1.39 ns in full1 | snap3, slack |
| Core clock, hold | ss and ff, 0.05 ns uncertainty | +0.048 ns worst; +0.087 ns in full1 | snap3, slack |
| Ring clock | 40 ns, asynchronous | met | full1, slack, crossings |
| Port budgets | core 4.0/4.5, DMA 5.0/5.0, AXI 5.5/5.5, timer 5.0, ring 16/16 ns | constraints pass | full1, sdc |
| Hit latency | at most 9 cycles | 8 | bench, workload run |
| Peak throughput | 1 line per cycle | 1.000 | bench, workload run |
| Port throughput | min(0.5, depth/9) lines per cycle | 0.500 at depth 12 | bench, workload run |
| Queue depth | 2 to 12, planned 8 | 12 (nearest 80,000 cells) | runs/00_synthesis.rst |
| Size | about 80,000 cells | 62,617 logic cells synthesized, 63,635 with buffers and ties; 1.446 mm2 of cells after scan, tree and repair | full1, size |
| Outline | 4:3 rectangle, at most 7 mm2 | 3050 x 2288 um, 6.98 mm2 | runs/05 to 09 |
| Utilization | 55% | 40.3% (miss) | check_floorplan, run 14 |
| Equivalence | final netlist equal to synthesis and RTL | equal on run 14; one macro input differed in full1 | snap3, equiv |
| Signal layers | met1 to met4, straps met4 and met5 | met1 to met4 | full1, routing |
| IR drop | 3% per rail with 8 mW per macro | 0.05% (0.94 mV), estimate, fed over every met5 pin shape of the block | snap3_power, ir |
| Power, workload | | 313 mW, of which macros 158 mW and clock 46 mW (estimate) | snap3_power, power |
| Idle standard-cell power | at most 15% of full load | not measured | |
| DRC | clean | one m3.7 marker | full1, drc |
| LVS | clean | two shorts at the preload table | full1, lvs |
| Testbench | self-checking, 12 runs | pass; coverage 99.6% of lines, 98.8% of branches; mutants 26 of 30 and 18 of 20 | CI, commit 909dfe7 |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models of the protocol
(`make model`); the full RTL; the testbench with its reference model, mutants and coverage; the
constraints of both modes; synthesis, scan, floorplan, power grid, placement, clock tree, routing,
fill and GDS at full size; the early sign-off of both modes on the placed design; the
project's checks of the floorplan, the routed design, reset values (four-state) and equivalence.

Open, each with its figure in `signoff/pending`:

- setup slack at the slow corner after routing (-1.14 ns on run 14; -1.5 to -2.8 ns placed
  before the clock tree), which waits on RTL changes: the corrected line registered before the
  response crossbar, the arbiter's grant registered before the banks' tag address, and clock
  gate enables a cycle earlier, with a shorter clock tree;
- slew on 54 pins;
- the utilization, which the channels that route hold to 40.3% on the largest outline;
- a whole sign-off run on a layout whose final netlist is equal to synthesis: run 14 passed
  equivalence, structure, gate-level runs, power and IR drop in partial runs only;
- antenna nets (1,477 on run 14), ports without a buffer (134), three capacitance misses, and
  router markers (27 on run 14; two shorts and one DRC marker in full1);
- the project's equivalence job, which passed the netlist that sign-off's equivalence finds
  unequal: it searches only registers that moved and takes the RTL's unknowns as free;
- the project's idle-power and clock skew scripts, which are not written yet;
- the scan shift check of the stitched netlist, written but not yet run on a routed layout;
- sign-off of revision B (`signoff/slc_eco.toml`), which carries the misses of revision A.

## Use

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks beside the layout flow at full
size (placement, the floorplan check, the early sign-off of both modes, routing and the routed
design's checks), then the four-state reset check and the equivalence check of the flow's last
netlist against the RTL. It ends with a line of passes and failures.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make finish` | synthesis, the layout to placement, the layout to GDS (`build/slc/`) |
| `make signoff` | the layout to GDS, the sign-off command with its record, and the project's own checks |
| `make model` | the Murphi models of the protocol (outside CI; needs the Debian package rumur) |
| `make picture` | pictures and density maps of the placed design |
| `make equivalence` | the flow's newest netlist against the RTL |
| `make eco` | revision B: the patched RTL and bench, their synthesis, and the ECO on the routed layout to GDS (`build/slc_eco/`) |
| `make equivalence-eco` | revision B's routed netlist against its patched RTL |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs
changes.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/slc.toml` and, for revision
B, `signoff/slc_eco.toml`, with the locked limits in `signoff/slc.limits.toml` and
`signoff/slc_eco.limits.toml`. Synthesis, place and route,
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
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records, pictures |
| `tests/cases/` | bad inputs that the project's checks must fail on |
