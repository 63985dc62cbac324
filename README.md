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

![Routed layout of slc, run 19](runs/slc_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review result is in `doc/design_review.rst`, and the integration notes
are in `doc/integration.rst`.

**Status: not signed off. RTL freeze is declared** at commit 9fd1a5c, whose RTL the second whole
sign-off run (`full2`, `runs/19_second_signoff.rst`) judged. The RTL commits merged after it
change comments and line wrapping only. That run passed setup, hold,
routing, DRC, LVS, equivalence, the gate-level runs, power and IR drop, and failed on slew at
68 pins, 247 ports without a buffer and four antenna nets, each listed in `signoff/pending`. The
outline stays 3050 x 2287.5 um (6.977 mm2), at 40.4% utilization against the 55% target; the
specification derives it in "Outline at RTL freeze". After freeze every RTL change names the
report, review or failing test that asks for it.

## Targets and results

Figures come from the whole sign-off run `full2` (runs/19_second_signoff.rst) on trial layout t8,
made from the RTL of commit 3004e82 with the flow of commit fb8ee4b (merged as 9fd1a5c), unless
the row names another run. Figures that rest on the SRAMs' typical-only timing views are
estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 10 ns at ss 1.60 V 100 C, 0.3 ns uncertainty, 5% OCV | +0.135 ns worst (estimate) | full2, slack |
| Core clock, hold | ss and ff, 0.05 ns uncertainty | +0.083 ns worst | full2, slack |
| Ring clock | 40 ns, asynchronous | met | full2, slack, crossings |
| Port budgets | core 4.0/4.5, DMA 5.0/5.0, AXI 5.5/5.5, timer 5.0, ring 16/16 ns | met in both modes | full2, slack, sdc |
| Hit latency | at most 9 cycles | 9 | full2, bench, workload run |
| Peak throughput | 1 line per cycle | 1.000 | full2, bench, workload run |
| Port throughput | min(0.5, depth/9) lines per cycle | 0.500 at depth 12 | full2, bench, workload run |
| Queue depth | 2 to 12, planned 8 | 12 (nearest 80,000 cells) | runs/00_synthesis.rst |
| Size | about 80,000 cells | 60,922 synthesized cells; 1.444 mm2 of cells after scan, tree and repair | full2, size |
| Outline | 4:3 rectangle, at most 7 mm2 | 3050 x 2287.5 um, 6.977 mm2 | full2; specification, "Outline at RTL freeze" |
| Utilization | 55% | 40.4% (miss) | check_floorplan, t8 |
| Equivalence | final netlist equal to synthesis and RTL | equal (25,114 registers, 927 outputs) | full2, equiv and rtl |
| Signal layers | met1 to met4, straps met4 and met5 | met1 to met4 | full2, routing |
| IR drop | 3% per rail with 8 mW per macro | 0.042% on VDD, 0.035% on VSS (estimate, fed over every met5 pin shape) | full2, ir |
| Power, workload | | 312.4 mW at tt (estimate) | full2, power |
| Idle standard-cell power | at most 15% of full load | 5.5% (11.0 of 202.5 mW at tt, on the layout of run 15) | runs/15_project_scripts.rst |
| Slew, capacitance | Liberty and 0.75 ns | 68 slew pins over at ss (miss); capacitance met | full2, electrical |
| Port buffers | a buffer at every port that switches | 247 ports without one (miss) | full2, electrical |
| Antennas | no net over the ratio | 4 nets into bank 0's data macro 3 (miss) | full2, antenna |
| DRC | clean | clean | full2, drc |
| LVS | clean | clean | full2, lvs |
| Testbench | self-checking, 12 runs | pass; coverage 99.6% of lines, 98.8% of branches; mutants 90% | full2, bench, coverage and mutants |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models of the protocol
(`make model`); the full RTL, frozen; the testbench with its reference model, mutants and
coverage; the constraints of both modes; synthesis, scan, floorplan, power grid, placement,
clock tree, routing, fill and GDS at full size; setup and hold at every corner in both modes;
routing, DRC and LVS; equivalence of the final netlist; the early sign-off of both modes on the
placed design; the project's checks of the floorplan, the routed design, reset values
(four-state), equivalence, idle power, the clock tree and the scan shift, and the hand-off views.

Open, each with its figure in `signoff/pending`:

- slew at 68 pins at ss, on nets into bank 0's data macros and on the router's antenna
  repeaters; the router's repair on extracted routes fixed them only at a cost of 0.7 ns of
  setup and undid that round;
- 247 ports without a buffer, mostly response data outputs behind a port's slot select;
  buffering them at placement slowed the detailed route past use (run 18);
- four antenna nets on met4 into bank 0's data macro 3, which the router's own antenna check
  does not see. A fix stage on the routed database (`make fix-trial`, run 20) cleared the antenna
  nets and the ports without a buffer of a trial layout with OpenROAD's antenna check, diodes and
  port buffers, but its slew repair cost setup and it added router markers, so it is kept out
  of the chain to fill;
- the utilization (40.4% against 55%), which the channels that route fix with the outline, and
  channels over the 70% track rule of the floorplan;
- the flow's own final report reads hold at -0.14 ns with both corners loaded in one session,
  where sign-off, one corner at a time, finds hold met;
- each port's clock gate still takes `req_valid` from its pin, which met timing in full2 with
  little margin;
- with Verilator's random register start (`+verilator+rand+reset+2 +verilator+seed+4`) the bench
  stops on "ring_in_ready is 1 while ring_rst_n is asserted", on the RTL before and after run 16;
  the sign-off bench runs pass;
- revision B: on the layout of run 19 the ECO adds 90 cells and passes frozen, equivalence,
  setup, hold and routing in a partial sign-off (`runs/17_eco.rst`), but its comparator sits
  about 1 mm from its input registers, which leaves about 100 slew pins and 27 load misses of
  its own; its whole sign-off has not been run.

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
| `make fix-trial` | the trial fix stage on the routed database (`build/slc/fix.odb`, run 20), outside the chain to fill |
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
