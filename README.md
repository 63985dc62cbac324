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

![Routed layout of slc, run 24](runs/slc_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review result is in `doc/design_review.rst`, and the integration notes
are in `doc/integration.rst`.

**Status: SIGNOFF PASS for level `slc`** in the fourth whole sign-off run (`full4`,
`runs/24_fourth_signoff.rst`) on the layout that the flow of commit 675e51c makes from the
frozen RTL: 29 groups passed, among them setup and hold at every corner in both modes,
slew, load, port buffers, antennas, routing, DRC, LVS, equivalence, the gate-level runs, power
and IR drop. A clean-checkout CI run of the same commit rebuilt the identical final DEF.
**RTL freeze is declared** at commit 9fd1a5c; the RTL commits merged after it change comments
and line wrapping only. Open beside sign-off: the outline stays 3050 x 2287.5 um (6.977 mm2),
at 40.4% utilization against the 55% target, which the specification derives in "Outline at
RTL freeze", and the placed timing of the flow misses its -0.5 ns target (run 21).
**SIGNOFF PASS for revision B (`slc_eco`)** in its first whole sign-off run (`eco_full1`,
`runs/27_eco_signoff.rst`) on the ECO of commit 70e5763 over the layout of `full4`: 30 groups
passed, among them frozen (94 cells added, none moved), equivalence with the patched RTL, slew
and setup and hold at every corner. After freeze every RTL change names the report, review or
failing test that asks for it.

## Targets and results

Figures come from the whole sign-off run `full4` (runs/24_fourth_signoff.rst) on the layout that
the flow of commit 675e51c makes from the frozen RTL (run 19's placement and routes, then the
fix and trim stages of run 22), unless the row names another run. Figures that rest on the SRAMs' typical-only timing views are
estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 10 ns at ss 1.60 V 100 C, 0.3 ns uncertainty, 5% OCV | +0.126 ns worst (estimate) | full4, slack |
| Core clock, hold | ss and ff, 0.05 ns uncertainty | +0.081 ns worst | full4, slack |
| Ring clock | 40 ns, asynchronous | met | full4, slack, crossings |
| Port budgets | core 4.0/4.5, DMA 5.0/5.0, AXI 5.5/5.5, timer 5.0, ring 16/16 ns | met in both modes | full4, slack, sdc |
| Hit latency | at most 9 cycles | 9 | full4, bench, workload run |
| Peak throughput | 1 line per cycle | 1.000 | full4, bench, workload run |
| Port throughput | min(0.5, depth/9) lines per cycle | 0.500 at depth 12 | full4, bench, workload run |
| Queue depth | 2 to 12, planned 8 | 12 (nearest 80,000 cells) | runs/00_synthesis.rst |
| Size | about 80,000 cells | 60,922 synthesized cells; 1.447 mm2 of cells after scan, tree, repair and the fix and trim stages | full4, size and figures |
| Outline | 4:3 rectangle, at most 7 mm2 | 3050 x 2287.5 um, 6.977 mm2 | full4; specification, "Outline at RTL freeze" |
| Utilization | 55% | 40.4% (miss) | check_floorplan, t8 |
| Equivalence | final netlist equal to synthesis and RTL | equal (25,114 registers, 927 outputs) | full4, equiv and rtl |
| Signal layers | met1 to met4, straps met4 and met5 | met1 to met4 | full4, routing |
| IR drop | 3% per rail with 8 mW per macro | 0.042% worst rail (estimate, fed over every met5 pin shape) | full4, ir |
| Power, workload | | 312.5 mW at tt (estimate) | full4, power |
| Idle standard-cell power | at most 15% of full load | 5.5% (11.0 of 202.5 mW at tt, on the layout of run 15) | runs/15_project_scripts.rst |
| Slew, capacitance | Liberty and 0.75 ns | met at every corner in both modes | full4, electrical |
| Port buffers | a buffer at every port that switches | every port buffered | full4, electrical |
| Antennas | no net over the ratio | none | full4, antenna |
| DRC | clean | clean (density not checked) | full4, drc |
| LVS | clean | clean | full4, lvs |
| Testbench | self-checking, 12 runs | pass; coverage 99.6% of lines, 98.8% of branches; mutants 90% | full4, bench, coverage and mutants |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models of the protocol
(`make model`); the full RTL, frozen; the testbench with its reference model, mutants and
coverage; the constraints of both modes; synthesis, scan, floorplan, power grid, placement,
clock tree, routing, the fix stage on the routed database, fill and GDS at full size; setup
and hold at every corner in both modes; routing, DRC and LVS; antennas and port buffers;
slew and load at every corner; equivalence of the final netlist; the early sign-off of both modes on the
placed design; the project's checks of the floorplan, the routed design, reset values
(four-state), equivalence, idle power, the clock tree and the scan shift, and the hand-off views.

Open, each with its figure in `signoff/pending`:

- the utilization (40.4% against 55%), which the channels that route fix with the outline, and
  channels over the 70% track rule of the floorplan;
- the placed timing of the flow is -1.88 ns at the ideal clock, against the -0.5 ns target
  for placement, at the DMA port's offer and bank 0's error record; after the tree and on the
  routed layout setup is met. A setup repair on the legal placement that keeps the buffers
  already in (`PLACE_SETUP_REPAIR=1`, run 25) reaches +0.33 ns placed and routes clean, but its
  layout missed sign-off on one slew pin (0.776 ns) and on the DMA port's clock gate enable
  (-0.136 ns), so the flow does not run it;
- the flow's own final report reads hold at -0.14 ns with both corners loaded in one session,
  where sign-off, one corner at a time, finds hold met;
- each port's clock gate still takes `req_valid` from its pin, which met timing with little
  margin;

Closed in this round: revision B's slew pin, on a net of revision A that the ECO's route had
lengthened, is gone since the ECO gives such a net's driver the next drive strength in place
or routes the net again alone (run 26). The bench's stop under a random register start
("ring_in_ready is 1 while ring_rst_n is asserted", with `+verilator+rand+reset+2`) came from
the simulator clearing the ring bridge's flops only on a falling reset edge, which a ring
reset synchronizer that starts at 0 never gives. The ring driver now judges its outputs in
reset from the second ring clock edge on (commit 31d9f5f); Verilator with seeds 1, 4, 7 and 9
and the simulator's random two-state start pass all twelve runs, and a bridge without
`in_ready`'s reset still fails `reset_ring`. The whole sign-off runs of this README were made
before that change.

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
| `make fix` | the layout to the fix stage on the routed database (`build/slc/fix.odb`): port buffers, slew, load and setup repair, antenna diodes (run 22); the trim stage (`build/slc/trim.odb`) follows it on the way to fill |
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
