# Steps of the closing stage (flow/close.tcl) that use the router's own options.

# Setup repair on a routed database: no buffer is taken out and the cells are not placed again,
# so that only new, resized and moved cells need a place and only their nets new wires. The core
# has room, so a point of period is priced at 30 points of area.
proc repair_closing_setup {margin} {
  set_opt_config -area_per_period 30
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_placing_again
}
