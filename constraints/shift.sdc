# Scan shift mode of slc: both clocks at 25 MHz, clock gates open, reset synchronizers bypassed
set clk_period 40.0
set ring_period 40.0
source [file join [file dirname [info script]] slc_common.sdc]

# Shift holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] slc_crossings.sdc]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan ports
set_input_delay {*}$clk_outside -max 16.0 [get_ports [concat $clk_scan_in scan_en scan_mode]]
set_input_delay {*}$clk_outside -min 0.0 [get_ports [concat $clk_scan_in scan_en scan_mode]]
set_output_delay {*}$clk_outside -max 16.0 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 16.0 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 16.0 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_out]

# functional ports on clk
set clk_inputs [get_ports {core*_req_valid core*_req_write core*_req_addr* core*_req_wdata* core*_rsp_ready
  dma_req_valid dma_req_write dma_req_addr* dma_req_wdata* dma_rsp_ready
  tmr_tick tmr_cycles_left* tmr_next_part*
  axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready axi_rvalid axi_rid* axi_rdata*
  axi_rresp* axi_rlast}]
set clk_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_error core*_rsp_data*
  dma_req_ready dma_rsp_valid dma_rsp_error dma_rsp_data*
  axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot*
  axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready axi_arvalid axi_arid* axi_araddr* axi_arlen*
  axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_input_delay {*}$clk_outside -max 16.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 16.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
