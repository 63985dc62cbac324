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

![Routed layout of slc, run 29](runs/slc_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review result is in `doc/design_review.rst`, and the integration notes
are in `doc/integration.rst`.

**Status: SIGNOFF PASS for level `slc`** in the fifth whole sign-off run (`full5`,
`runs/29_fifth_signoff.rst`) on the layout that the flow of commit f6c51e7 makes from the frozen
RTL: 28 groups passed, among them setup and hold at every corner in both modes, slew, load,
port buffers, antennas, routing, DRC, LVS, equivalence, the gate-level runs, power and IR drop.
That flow repairs setup on the legal placement, which meets the placed-timing target at
+0.328 ns, and ends with a closing stage that repairs on sign-off's own parasitics (run 28).
A clean-checkout CI run of commit f6c51e7 (`.ci/run` with an empty HOME, 104 minutes) passed
and rebuilt the same final DEF byte for byte.
**RTL freeze is declared** at commit 9fd1a5c; the RTL commits merged after it change comments
and line wrapping only. The layout of revision A was made again after freeze by that flow, and
revision B's ECO was applied to it again. Open beside sign-off: the outline stays 3050 x 2287.5
um (6.977 mm2), at 41.6% utilization against the 55% target, which the specification derives in
"Outline at RTL freeze", and setup holds only 24 ps at ss.
**SIGNOFF PASS for revision B (`slc_eco`)** in its second whole sign-off run (`eco_full2`,
`runs/30_eco_signoff.rst`) on the ECO of commit 72b855d over the layout of `full5`: 29 groups
passed, among them frozen (94 cells added, none moved), equivalence with the patched RTL, slew
and setup and hold at every corner. Both runs lay outside the project's checkout, so their lock
groups read N/A; `signoff run signoff/slc.toml --only lock` and the same for `slc_eco` in the
checkout compared the locked limits afterwards and passed. After freeze every RTL change names
the report, review or failing test that asks for it.

## Targets and results

Figures come from the whole sign-off run `full5` (runs/29_fifth_signoff.rst) on the layout that
the flow of commit f6c51e7 makes from the frozen RTL (trial t12, run 28), unless the row names
another run. Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 10 ns at ss 1.60 V 100 C, 0.3 ns uncertainty, 5% OCV | +0.024 ns worst (estimate) | full5, slack |
| Placed timing | at most 0.5 ns short at ss, ideal clock | +0.328 ns | check_floorplan, t12 |
| Core clock, hold | ss and ff, 0.05 ns uncertainty | +0.128 ns worst | full5, slack |
| Ring clock | 40 ns, asynchronous | met | full5, slack, crossings |
| Port budgets | core 4.0/4.5, DMA 5.0/5.0, AXI 5.5/5.5, timer 5.0, ring 16/16 ns | met in both modes | full5, slack, sdc |
| Hit latency | at most 9 cycles | 9 | full5, bench, workload run |
| Peak throughput | 1 line per cycle | 1.000 | full5, bench, workload run |
| Port throughput | min(0.5, depth/9) lines per cycle | 0.500 at depth 12 | full5, bench, workload run |
| Queue depth | 2 to 12, planned 8 | 12 (nearest 80,000 cells) | runs/00_synthesis.rst |
| Size | about 80,000 cells | 60,922 synthesized cells; 1.461 mm2 of cells after scan, tree, repair and the fix, trim and closing stages | full5, size and figures |
| Outline | 4:3 rectangle, at most 7 mm2 | 3050 x 2287.5 um, 6.977 mm2 | full5; specification, "Outline at RTL freeze" |
| Utilization | 55% | 41.6% (miss) | check_floorplan, t12 |
| Equivalence | final netlist equal to synthesis and RTL | equal (25,114 registers, 927 outputs) | full5, equiv and rtl |
| Signal layers | met1 to met4, straps met4 and met5 | met1 to met4 | full5, routing |
| IR drop | 3% per rail with 8 mW per macro | 0.050% worst rail (estimate, fed over every met5 pin shape) | full5, ir |
| Power, workload | | 313.7 mW at tt (estimate) | full5, power |
| Idle standard-cell power | at most 15% of full load | 5.7% (11.4 of 199.9 mW at tt) | check_idle_power on the layout of full5 |
| Slew, capacitance | Liberty and 0.75 ns | met at every corner in both modes | full5, electrical |
| Port buffers | a buffer at every port that switches | every port buffered | full5, electrical |
| Antennas | no net over the ratio | none | full5, antenna |
| DRC | clean | clean (density not checked) | full5, drc |
| LVS | clean | clean | full5, lvs |
| Testbench | self-checking, 12 runs | pass; coverage 99.6% of lines, 98.8% of branches; mutants 90% | full5, bench, coverage and mutants |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models of the protocol
(`make model`); the full RTL, frozen; the testbench with its reference model, mutants and
coverage; the constraints of both modes; synthesis, scan, floorplan, power grid, placement
with its timing target, clock tree, routing, the fix, trim and closing stages on the routed
database, fill and GDS at full size; setup and hold at every corner in both modes; routing,
DRC and LVS; antennas and port buffers; slew and load at every corner; equivalence of the
final netlist; the early sign-off of both modes on the placed design; the project's checks of
the floorplan, the placed timing, the routed design, reset values (four-state), equivalence,
idle power, the clock tree and the scan shift, and the hand-off views; revision B.

Open, each with its figure in `signoff/pending`:

- the utilization (41.6% against 55%), which the channels that route fix with the outline, and
  channels over the 70% track rule of the floorplan;
- the flow's own final report reads hold at -0.31 ns with both corners loaded in one session,
  where sign-off, one corner at a time, finds hold met (+0.128 ns);

Weaknesses, not limits that fail: setup holds 24 ps at ss, on a path from core 0's front end to
bank 1's tag address through long wires; each port's clock gate still takes `req_valid` from
its pin, against the gate's early clock. The DMA port's enable missed by 0.136 ns before the
closing stage rebuilt its OR as a NAND with one inverted input beside the gate (run 28); the
core ports' enables are such NANDs from synthesis.

Closed in this round: the placed timing. The flow repairs setup on the legal placement with
the buffers already in kept (+0.328 ns placed, against -1.879 ns and the target of -0.5 ns),
and the floorplan check now times the placement (`placed_timing`). That layout first missed
sign-off on one slew pin and the DMA port's clock gate enable (run 25). The closing stage
repairs both on the parasitics that sign-off extracts, in rounds, each on the layout of the
one before, and rebuilds a clock gate enable OR that takes an inverted input; sign-off passed
on its layout (`full5`, run 29) and on revision B's ECO over it (`eco_full2`, run 30). The
floorplan check's scan walk now passes the inverter pairs that the placement repair puts on
scan paths. Earlier: revision B's slew step (run 26) and the bench's judgement of the ring
outputs in reset from the second ring clock edge on (commit 31d9f5f).

## Use

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks beside the layout flow at full
size (placement, the floorplan check, the early sign-off of both modes, routing, the closing
stage with its sign-off probes, and the routed design's checks), then the four-state reset check and the equivalence check of the flow's last
netlist against the RTL. It ends with a line of passes and failures.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make finish` | synthesis, the layout to placement, the layout to GDS (`build/slc/`) |
| `make fix` | the layout to the fix stage on the routed database (`build/slc/fix.odb`): port buffers, slew, load and setup repair, antenna diodes (run 22); the trim stage (`build/slc/trim.odb`) and the closing stage's rounds (`build/slc/close_1.odb` to `close_3.odb`, each after sign-off's slack and electrical checks of the layout before it, run 28) follow it on the way to fill |
| `make signoff` | the layout to GDS, the sign-off command with its record, and the project's own checks |
| `make model` | the Murphi models of the protocol (outside CI; needs the Debian package rumur) |
| `make picture` | pictures and density maps of the placed design |
| `make equivalence` | the flow's newest netlist against the RTL |
| `make check-scan` | scan shift through every stitched chain of the final netlist |
| `make check-idle-power` | idle standard-cell power against full load, from gate-level runs of the final netlist (limit 15%) |
| `make check-clock-tree` | insertion delay and skew of each clock at the slow and fast corners (`build/slc/reports/clock_tree_*.txt`) |
| `make handoff` | the hand-off views in `build/slc/handoff/`: GDS, LEF, netlist, SDC, and Liberty and SPEF at the slow and fast corners |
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
