include = "signoff/slc.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/slc"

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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
