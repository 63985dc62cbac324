# Functional mode of slc at the 105 MHz grade: clk at 9.5 ns, ring_clk at 25 MHz as at 100 MHz
set clk_period 9.5
set ring_period 40.0
source [file join [file dirname [info script]] func_common.sdc]
