include = "signoff/slc_eco.limits.toml"
design = "$design"
patience = 4

# The bench case of revision B fails on revision A's RTL:
# -D design=tests/cases/eco_bench_revision_a.json
[vars]
design = "eco/design.json"
layout = "build/slc_eco"
frozen = "build/slc"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's copies of the SRAM LEFs give every input pin an antenna gate area, which the
# kit's LEFs lack, so that nets into the macros are held to the antenna rule. Revision B uses
# the copies of the revision A layout that it starts from.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$frozen/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$frozen/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan ports in functional mode: the specification budgets them only for shift. The flow gives them
# 2 ns, so that the first and last flop of each chain sit near their pins and get hold repair.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The SRAMs' Liberty asks for 0.04 ns on address and mask pins, which no cell of the kit can drive.
# These pins are held to the SDC's max transition instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAMs' 0.04 ns limit on address and mask pins is below every driver of the kit; the SDC's limit holds them"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ring bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.active"]
reason = "four-phase handshake of the ring bridge: the request goes into clk, the acknowledge and the core-busy flag come back into ring_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame_write", "u_ring.frame_fields"]
to = ["u_ring.launch_write", "u_ring.launch_addr", "u_ring.launch_data"]
reason = "the ring side holds the frame from its request until the acknowledge falls, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_answered", "u_ring.held_write", "u_ring.held_data"]
to = ["u_ring.response_status", "u_ring.response_shift"]
reason = "the core side holds the response from its acknowledge until the request falls, and the ring side loads it on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.first_stage", "u_ring.u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the ring domain's reset synchronizer"

# constant AXI fields
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awprot", "axi_wlast",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awcache[2]", "axi_awcache[3]",
         "axi_arlen", "axi_arsize", "axi_arburst", "axi_arprot", "axi_arid[3]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arcache[2]", "axi_arcache[3]"]
reason = "every AXI transfer is one aligned 16-byte beat on write ID 0, so length, size, burst, protection, the low address bits, the upper cache bits, WLAST and the top read ID bit are fixed"

# inputs that the protocol leaves without use
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid[3]", "axi_rlast",
         "core0_req_addr[0]", "core0_req_addr[1]", "core1_req_addr[0]", "core1_req_addr[1]",
         "core2_req_addr[0]", "core2_req_addr[1]", "core3_req_addr[0]", "core3_req_addr[1]",
         "dma_req_addr[0]", "dma_req_addr[1]"]
reason = "writes use one ID and answer in order, so BID carries nothing; every read is one beat with IDs below 8, so RLAST and RID[3] carry nothing; core and DMA addresses are word and line aligned"

# The ECO starts from the routed revision A layout and changes metal only: its comparator takes
# revision A's spare cells, and its nets are routed on met1 to met3 with every other wire held,
# so that the cells and every layer from via3 up stay as they were. The local interconnect
# changes only by the pads of the contacts at the spares' pins.
[frozen]
start = "$frozen/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["via3", "met4", "via4", "met5"]

# at most 300 cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
