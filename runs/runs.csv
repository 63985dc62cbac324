run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,note
01_first_placement,placement,-1.47,-552.41,0.07,,,1.080,plan floorplan 2.84 x 2.13 mm; trial route 25% of the die over capacity with the clocks unbuilt
02_unit_fences,placement,-3.60,-3587.05,0.09,,,1.033,units fenced into their strips for the first global placement
03_short_middle_channel,placement,-2.90,-1210.35,0.08,,,1.091,middle channel 90 um and a taller north strip; DMA pins beside the DMA front end
04_plan_outline_route,placement,-1.54,-722.35,0.08,,,1.070,middle channel back to 200 um
04_plan_outline_route,repair,0.00,0.00,0.10,,,1.128,behind the clock tree on placement parasitics
04_plan_outline_route,global_route,,,,53459,,1.128,31% of the die over capacity; stopped
05_wide_outline,placement,-2.80,-2539.17,0.08,20339,,1.303,outline 3.05 x 2.29 mm; trial route 19.7% over
06_table_channel,placement,-1.50,-553.16,0.08,9403,,1.298,AXI pins east of the table over 1000 um; 80 um under the table
06_table_channel,repair,-0.77,-12.04,0.10,,,,clock tree latency 6.1 to 6.4 ns
06_table_channel,global_route,,,,6761,,,16.1% of the die over capacity; stopped
07_table_gap,placement,-2.03,-739.21,0.08,2931,,,72 um routable gap between bank 0's tag and the table
08_first_route,placement,-2.36,-548.65,0.08,1745,,1.338,write channels 50 um and read channels 110 um; clock tree skew bound 0.4 ns
08_first_route,repair,-0.43,-33.76,0.10,,,,tree latency 4.8 to 5.2 ns
08_first_route,global_route,-0.77,-217.91,0.07,831,,,235 antenna diodes
08_first_route,final,0.00,0.00,-0.57,,0,,extracted; 130 hold misses at the fast and slow corners; 0 antenna and wiring faults
09_routed_repair,placement,-2.78,-1258.70,0.09,,,,newer RTL at 63635 cells; DR and repair on extracted routes
09_routed_repair,repair,-0.14,-0.14,0.10,,,,
09_routed_repair,global_route,-1.39,,0.03,3213,,,
09_routed_repair,detail_route,-1.18,-171.27,0.10,,25,,after the router's repair rounds on extracted parasitics
09_routed_repair,final,-0.92,-112.06,0.05,,2,,two met1 and met2 shorts at the table's north-west corner; timing on global routes as extraction refused the shorts
11_first_signoff,signoff,-1.39,-157.80,0.09,,2 shorts and 1 m3.7,1.446,sign-off run full1 on the layout of run 09; equiv fails at one macro input after the router's logic remap
14_kept_logic,final,-0.92,-260.43,0.08,5226,27,1.355,CI run of commit 47552e3; synthesized logic kept in repairs; global-route parasitics (shorts)
14_kept_logic_signoff,signoff part,-1.14,-266.30,0.05,,27,,sign-off equiv, structure, slack, electrical and antenna on run 10: equiv and structure pass
12_port_buffers_trial,placement,-1.61,-598.45,,,,,buffer_ports at placement (559 input and 894 output buffers); repair_design after the antenna repair
12_port_buffers_trial,repair,-0.50,-6.87,,,,,
12_port_buffers_trial,global_route,-3.06,-1893.53,0.03,2544,,,repair_design found 118 slew and 12 capacitance misses after the antenna repair and added 622 buffers; not kept
13_route_again,final,-0.92,-112.06,0.05,,1,,second detailed route after the repair rounds leaves one met2 short at the table's north-west corner; sign-off timing and layout subset on this layout: setup -1.39 ns at a clock gate enable, hold met, 60 slew pins, 89 ports without a buffer, one antenna net
15_project_scripts,final,0.00,0.00,-0.44,,0,,trial route of the RTL of commit 7051172 with fill and final at this commit; extracted; design area 4.916 mm2 with the macros; idle power 5.5% of full load; clock tree, scan shift and hand-off views pass
19_fix_stage_a,signoff part,-0.65,-241.70,0.10,,13 markers (5 shorts),,fix stage of commit 96fbd71 on a routed layout of older RTL; antenna 5 to 0 nets; ports without a buffer 34 to 0; slew at ss 17 to 10 pins; setup endpoints 953 to 1261
19_fix_stage_b,fix,,,,,26 markers,,fix stage of commit 0fba6a8 (10% slew margin and marker rounds) on the same layout; did not converge (antenna pins 5 36 15 7 by round); stopped in its last route; reverted
