# Budget of the urgency comparator alone, for its synthesis as the ECO's cell list. The inputs
# come 1.8 ns into the cycle: the count register's clock-to-output, and 0.7 ns by which its gated
# leaf of the tree runs late against the flag register's. The output delay leaves the gates
# 1.4 ns, because the comparator sits beside the flag register while the cycles-left register
# lies up to 400 um away, and its wires, uncertainty and setup take the rest of the period.
create_clock -name clk -period 10.0
set_input_delay 1.8 -clock clk [all_inputs]
set_output_delay 6.8 -clock clk [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__dfrtp_1 -pin Q [all_inputs]
set_load 0.005 [all_outputs]
