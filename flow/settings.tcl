# Settings of the slc layout, by stage

# design and folders
set design slc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/slc"}]
set threads 4

# kit
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set data_master sky130_sram_2kbyte_1rw1r_32x512_8
set tag_master sky130_sram_1kbyte_1rw1r_32x256_8
# run-time copies of the SRAM LEFs with an antenna gate area on every input pin
set macro_lefs [list $build_dir/lef/$data_master.lef $build_dir/lef/$tag_master.lef]
set cell_libs {}
dict set cell_libs slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
dict set cell_libs fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# run-time copies of the SRAMs' typical views, without their 0.04 ns pin limit
set macro_libs [list $build_dir/lib/$data_master.lib $build_dir/lib/$tag_master.lib]
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set signal_layers met1-met4
set clock_layers met3-met4

# floorplan: die, columns, rows and channels in um
set die_width 2864.0
set die_height 2148.0
set core_margin 5.0
set macro_halo 5.0
# Three columns of unrotated macros, four rows each, and the logic corridor between the
# second and the third column. The edge channels and the column gap carry the macros'
# address pins, the row gaps their data pins.
set edge_channel 20.0
set column_gap 40.0
set south_channel 25.0
set row_gap 40.0
# sky130 SRAM rows route best with each top edge 0.8 um above a multiple of 6.9 um.
set macro_row_pitch 6.9
set macro_row_offset 0.8
# met5 strap pitch
set ring_strap_pitch 55.2
set tap_distance 14.0

# power grid
set rail_width 0.48
set logic_strap_width 1.6
set logic_strap_pitch 56.0
set core_strap_width 1.6

# pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set pin_corner_keepout 40.0

# placement
set place_density 0.72

# spares: the registers whose outputs revision B's comparator reads, and the flag that it drives
set eco_input_registers {u_preload.remaining* u_part.cycles_left*}
set eco_flag_register {u_preload.fill_urgent$*}

# scan
set clk_chains 16
set scan_flops {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
  sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
  sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedfxbp_1
}

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.4

# repair
set setup_margin 0.05
set hold_margin 0.1
# Slew and load are repaired to the limits themselves. With 20% margins the repair added
# 3,000 buffers at placement and the detailed route no longer converged.
set slew_margin 0
set cap_margin 0

# extraction on routes, with the kit's worst-case rules, which price wire capacitance above
# the platform's pattern rules
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3
