# Steps of the closing stage (flow/close.tcl) that use the router's own options. On a routed
# database the setup repair takes out no buffer and moves no cell, so that only new and
# resized cells need a place and only their nets new wires.
proc repair_closing_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_cell_moves
}
