# Steps of the closing stage (flow/close.tcl) that use the router's own options. On a routed
# database the repairs take out no buffer and move no cell, so that only new and resized cells
# need a place and only their nets new wires.
proc repair_closing_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_cell_moves
}

proc repair_closing_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}
