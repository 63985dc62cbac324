# Resets and the ring handshake, shared by every mode of slc.

# Both resets assert asynchronously and are released through slc_reset_sync, so they get
# a bound of one clk period instead of a port budget, and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring bridge hands frames between ring_clk and clk with two-flop synchronized request
# and acknowledge, and the payload is held until the other side has seen the request.
# One clk period keeps the payload settled ahead of the second synchronizer stage.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
