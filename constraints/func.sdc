# Functional mode of slc at the 100 MHz grade: clk at 10 ns, ring_clk at 25 MHz
set clk_period 10.0
set ring_period 40.0
source [file join [file dirname [info script]] func_common.sdc]
