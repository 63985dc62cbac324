# Budget of the urgency comparator alone, for its synthesis onto the spare types. The comparator
# stands as one block in the spare pool beside the cycles-left registers. Their Q pins arrive
# 1.8 ns into the cycle: clock-to-output, and 0.7 ns by which their gated leaf can run late
# against the flag register's. The count's bits come 0.6 ns later, through buffers at their
# registers and about 450 um of wire. The output keeps 2.5 ns for the strong buffer and its
# 670 um to the flag, the flag's setup at a slow edge and the uncertainty.
create_clock -name clk -period 10.0
set_input_delay 1.8 -clock clk [get_ports cycles_left*]
set_input_delay 2.4 -clock clk [get_ports remaining*]
set_output_delay 2.5 -clock clk [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]
