# Functional mode of slc at either speed grade. The grade's file sets clk_period and
# ring_period before it sources this one. Every core-clock port budget is a share of the
# period, so that it keeps its share at each grade: 40/45% core, 50/50% DMA, 55/55% AXI4 and
# 50% timer (4.0/4.5, 5.0, 5.5 and 5.0 ns at 10 ns; 3.8/4.275, 4.75, 5.225 and 4.75 ns at 9.5 ns).
source [file join [file dirname [info script]] slc_common.sdc]

# The flow sets SLC_SCAN_FREE=1 and leaves scan_en and scan_mode free, so that the shift
# paths are timed at this period and get hold repair along with the functional ones.
if {![info exists ::env(SLC_SCAN_FREE)] || !$::env(SLC_SCAN_FREE)} {
  # Functional mode holds the scan enable and the test mode low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

source [file join [file dirname [info script]] slc_crossings.sdc]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# core ports
set core_inputs [get_ports {core*_req_valid core*_req_write core*_req_addr* core*_req_wdata* core*_rsp_ready}]
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_error core*_rsp_data*}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# DMA port
set dma_inputs [get_ports {dma_req_valid dma_req_write dma_req_addr* dma_req_wdata* dma_rsp_ready}]
set dma_outputs [get_ports {dma_req_ready dma_rsp_valid dma_rsp_error dma_rsp_data*}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $dma_inputs
set_input_delay {*}$clk_outside -min 0.0 $dma_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $dma_outputs
set_output_delay {*}$clk_outside -min 0.0 $dma_outputs

# partition timer
set timer_inputs [get_ports {tmr_tick tmr_cycles_left* tmr_next_part*}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $timer_inputs
set_input_delay {*}$clk_outside -min 0.0 $timer_inputs

# AXI4 master
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready
  axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst*
  axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready
  axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot*
  axi_rready}]
set_input_delay {*}$clk_outside -max [expr {0.55 * $clk_period}] $axi_inputs
set_input_delay {*}$clk_outside -min 0.0 $axi_inputs
set_output_delay {*}$clk_outside -max [expr {0.55 * $clk_period}] $axi_outputs
set_output_delay {*}$clk_outside -min 0.0 $axi_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports idle in this mode. They get short budgets so that the first and last flop of
# every chain sit near their pins, and the flow repairs hold there for the shift mode's
# zero minimum delays.
set_input_delay {*}$clk_outside -max 2.0 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 2.0 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 2.0 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 2.0 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_out]
