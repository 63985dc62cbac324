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
18_route_trials_t1,global_route,-1.52,-832.26,0.03,3072,,,20% slew and load margins; detailed route left 788 markers and 1459 antenna nets
18_route_trials_t2,detail_route,-1.25,-236.98,0.06,3363,18,,every port buffered at placement; router's figure
18_route_trials_t3,detail_route,-0.57,-122.46,0.09,3715,0,,the flow of commit 18b6d50; sign-off t3_part: setup -0.86 ns and 141 slew pins
18_route_trials_t4,detail_route,,,,3533,4,,60 um more under the table
18_route_trials_t5,detail_route,-0.62,-250.67,0.10,5034,1,,table at MYR90 and the kit's max extraction rules; sign-off t5_part: setup -0.65 ns and 17 slew pins
18_route_trials_t6,detail_route,,,,4834,37,,523 ports buffered at placement; stopped after 50 minutes of detailed route
18_route_trials_t7,detail_route,,,,5006,63,,port buffers beside their pins; stopped after 60 minutes of detailed route
16_rtl_timing_18b6d50,placement,-2.34,-432.53,0.06,,,,unchanged RTL of commit 18b6d50; worst paths the banks' clock gate enables
16_rtl_timing_18b6d50,repair,-0.82,-27.19,0.07,,,,
16_rtl_timing_18b6d50,global_route,-1.90,-295.04,0.02,5230,,,
16_rtl_timing_c1,placement,-1.99,-346.15,0.07,,,,checked line registered before the response crossbar; hit latency 9
16_rtl_timing_c1,repair,-0.42,-0.72,0.10,,,,
16_rtl_timing_c2,placement,-0.83,-85.70,0.05,,,,clock gate enables from flops; worst path the line-read check through the write buffer
16_rtl_timing_c2,repair,0.00,0.00,0.10,,,,
16_rtl_timing_c2,global_route,-2.83,-1598.33,0.04,13308,,,
16_rtl_timing_c3,placement,-0.92,-59.44,0.03,,,,arbiter grant as a short pick from flops
16_rtl_timing_c3,repair,0.00,0.00,0.10,,,,
16_rtl_timing_c3,global_route,-0.61,-16.56,0.11,7435,,,
16_rtl_timing_c4,placement,-2.30,-2568.20,0.11,,,,bank busy to its gate through one flop; worst path the line-read check
16_rtl_timing_c4,repair,-0.18,-2.20,0.10,,,,
16_rtl_timing_c4,global_route,-2.82,-420.02,0.03,8027,,,
16_rtl_timing_c5,placement,-1.44,-189.18,0.04,,,,free tail entry loaded on req_ready; misses on two DMA input pins only
16_rtl_timing_c5,repair,0.00,0.00,0.10,,,,
16_rtl_timing_c5,global_route,-0.05,-0.07,0.11,8944,,,
16_rtl_timing_c6,placement,-0.75,-13.70,0.04,,,,line-read check of the write buffer registered a cycle ahead
16_rtl_timing_c6,repair,0.00,0.00,0.10,,,,
16_rtl_timing_c6,global_route,-0.08,-0.17,0.12,6519,,,
16_rtl_timing_c7,placement,-2.81,-2005.50,0.04,,,,offer register behind its own gate and the entry written a cycle late; not kept
16_rtl_timing_c7,repair,0.00,0.00,0.10,,,,
16_rtl_timing_c7,global_route,-1.51,-983.58,0.09,9062,,,74130 synthesized cells; the small gate sits as early as the large one
16_rtl_timing_c6,detail_route,,,,,1587,,1475 antenna nets after three rounds; extraction refused 853 faults of touching metal
16_rtl_timing_18b6d50,detail_route,,,,,,,stopped after 57 minutes in the antenna rounds; last check 34 antenna nets
19_second_signoff,global_route,0.00,0.00,0.10,3382,,,trial t8: RTL of run 16 with the flow of commit fb8ee4b
19_second_signoff,detail_route,0.08,0.00,0.11,,0,,router's figure after its repair on extracted routes (kit's max rules); 72 pins at or over limits
19_second_signoff,signoff,0.135,0.00,0.083,,0,1.444,sign-off run full2: setup, hold, routing, DRC and LVS pass; slew 68 pins, 247 ports without a buffer, 4 antenna nets
17_eco_revision_a,final,-1.39,-150.60,0.05,,119,,revision A built by make finish from commit 18b6d50 as the ECO's start; 130 router markers; global-route parasitics (shorts)
17_eco_revision_a_signoff,signoff part,-1.65,-205.1,0.05,,,,sign-off slack of that layout (rev_a_slack): 737 endpoints
17_eco_first_cone,global_route,-1.80,-372.65,0.02,,,,revision B: the flag's cone of 39 cells from the whole synthesis; the new path -0.70 ns
17_eco_alone,final,-1.39,-150.70,0.05,,78,,revision B: comparator synthesized alone (50 cells) and 2 diodes; new path +4.27 ns; sign-off: 3 load and 45 slew misses on the change's long inputs
17_eco_buffers,final,-1.39,-151.03,0.05,,88,,revision B: 40 input buffers; 9 diodes on the change and its neighbours; sign-off: 4 slew misses inside the comparator; 149 routing markers none on the change
17_eco,final,-1.39,-150.70,0.05,,101,,revision B kept: comparator at the next drive strength; 96 cells added (6 diodes) and 1 removed; new path +5.14 ns; 34 antenna nets as revision A
17_eco_signoff,signoff part,-1.65,-208.3,0.05,,,,sign-off eco_final2 on the kept layout: design bench equiv frozen goals pass; 750 endpoints; no slew or load miss on the change
20_fix_stage_a,signoff part,-0.65,-241.70,0.10,,13 markers (5 shorts),,fix stage of commit 96fbd71 on a routed layout of older RTL; antenna 5 to 0 nets; ports without a buffer 34 to 0; slew at ss 17 to 10 pins; setup endpoints 953 to 1261
20_fix_stage_b,fix,,,,,26 markers,,fix stage of commit 0fba6a8 (10% slew margin and marker rounds) on the same layout; did not converge (antenna pins 5 36 15 7 by round); stopped in its last route; reverted
17_eco_on_run19,signoff part,0.117,0.00,0.075,,0,,ECO on the layout of run 19 (eco_part3): 90 cells added; frozen, equiv, slack and routing pass; 170 slew pins and 27 load misses, most on the comparator's 1 mm input wires
21_placement_repair,placement,0.00,0.00,0.05,,,,trial t10: setup repair at the ideal clock after placement; -3.21 ns before it (before legalization); worst of the clock's group +0.45 ns
21_placement_repair,repair,0.00,0.00,0.10,,,,
21_placement_repair,global_route,-0.11,-0.15,0.11,3112,,,
21_placement_repair,detail_route,,,,,11,,
21_placement_repair_signoff,signoff part,-1.129,-5.264,0.057,,0,,t10 with the fix stage of fix8d (t10_part): 21 endpoints at the preload table's read port; 7 slew pins; not kept
22_fix_stage_fix8,signoff part,-1.561,-39.41,0.082,,0,,fix stage of commit 7788126 on run 19's layout: 15 slew pins and 1 load pin; port buffers at the pins
22_fix_stage_fix8b,signoff part,-1.133,-9.483,0.082,,0,,port buffers 20 um inside the core: 6 slew pins
22_fix_stage_fix8c,signoff part,-1.964,-62.88,,,,,new buffers kept 60 um from the macros: 44 slew pins and 6 load pins; not kept
22_fix_stage_fix8d,signoff part,0.130,0.00,0.081,,0,,setup repair after each slew repair: 7 slew pins and 1 load pin
22_fix_stage_fix8e,signoff part,0.132,0.00,0.081,,0,,up to five rounds: 5 slew pins of at most 0.767 ns
22_fix_stage_fix8f,fix,,,,,,,5% slew margin: rounds grew to 2450 cells; stopped
23_third_signoff,signoff,0.132,0.00,0.081,,0,1.447,sign-off run full3 on the flow of commit 2dfb615: SIGNOFF OPEN with 28 groups passed; 5 slew pins
24_trim_part,signoff part,0.126,0.00,0.081,,,,trim stage at 90% of the slew limit on the layout of full3: 33 drivers resized; electrical and slack pass (trim_part)
24_eco_part8,signoff part,0.126,0.00,0.081,,0,,ECO on the trimmed layout: design structure equiv frozen antenna slack routing pass; 1 slew pin 0.776 ns on a revision A net
24_fourth_signoff,signoff,0.126,0.00,0.081,,0,1.447,sign-off run full4 on the flow of commit 675e51c: SIGNOFF PASS with 29 groups
26_eco_part9,signoff part,,,,,,,ECO with slew and load repair on the nets that its route moved: 2 slew pins (1.025 ns); not kept
26_eco_part10,signoff part,0.125,0.00,0.081,,0,,ECO with the next drive strength in place or the net routed again alone: design structure equiv frozen antenna slack routing pass; no slew pin
27_eco_signoff,signoff,0.125,0.00,0.081,,0,1.448,sign-off run eco_full1 of revision B on the layout of run 24: SIGNOFF PASS with 30 groups
25_placement_repair_t11,signoff part,-0.136,-0.21,0.127,69331,0,,setup repair on the legal placement with buffers kept: placed +0.33 ns; trim cleared its markers by routing their nets anew; slew pin 0.776 ns and DMA clock gate enable -0.136 ns at sign-off; not kept
28_placement_t12,placement,0.328,0.00,,,,,setup repair on the legal placement in every build: placed +0.328 ns against -1.879 ns; routes and fix and trim stages as t11
28_probe_trim_t12,signoff part,-0.136,-0.21,0.127,,0,,sign-off's slack and electrical on the trim stage's layout: slew pin 0.776 ns and DMA clock gate enable -0.136 ns again
28_close_one_round,signoff part,-0.127,-0.22,,,0,,one closing round on sign-off's parasitics with the DMA enable rebuilt: 5 slew pins (0.801 ns); not kept
28_close_two_rounds,signoff part,-0.046,-0.08,0.128,,0,,two closing rounds at 0.05 ns: slew pass; routes of resized cells cost 0.08 ns; not kept
28_close_three_rounds,signoff part,0.024,0.00,0.128,,0,,three closing rounds at 0.1 ns; the second round's probe passed and the third kept the layout
29_fifth_signoff,signoff,0.024,0.00,0.128,,0,1.461,sign-off run full5 on the flow of trial t12: SIGNOFF PASS with 28 groups
30_eco_signoff,signoff,0.025,0.00,0.128,,0,1.462,sign-off run eco_full2 of revision B on the layout of run 29: SIGNOFF PASS with 29 groups
31_rows_outline,global route,-4.93,-798.21,0.01,106051,,,today's two rows of six rotated macros at 2864 x 2148 um: 43.7% of the die over capacity
31_columns_split,global route,-0.07,-0.07,0.11,5527,,,three unrotated columns and a corridor; banks split by columns
31_columns_rows,global route,0.00,0.00,0.11,0,,,three unrotated columns and a corridor; banks by rows, tags in column B, table against the bottom tag
32_final_stage_timing,final report,0.020,0.00,0.128,,,,the final stage timed on sign-off's parasitics of the t12 layout: hold -0.31 ns before (no wires read), +0.128 ns after
33_sixth_signoff,signoff,0.147,0.00,0.121,0,0,1.385,sign-off of the columns floorplan at 2864 x 2148 um: 28 groups passed; placement failed on one buffer 16.56 um from a tap
34_seventh_signoff,signoff,0.122,0.00,0.050,0,0,1.392,sign-off of the columns floorplan at 2864 x 2148 um: SIGNOFF PASS with 29 groups, die area goal met
35_eco_signoff,signoff,0.122,0.00,0.047,0,0,1.393,sign-off of revision B on the layout of run 34: SIGNOFF PASS with 30 groups, 93 cells changed
36_eighth_signoff,signoff,0.276,0.00,0.104,0,0,1.386,sign-off of the flow of commit 73bc0bb (rows cut in the closed channels): SIGNOFF PASS with 29 groups; clock tree targets met
37_eco_signoff,signoff,0.271,0.00,0.105,0,0,1.387,sign-off of revision B on the layout of run 36: SIGNOFF PASS with 30 groups, 93 cells changed
38_release_slc,signoff,0.276,0.00,0.104,0,0,1.386,release run from a clean checkout of commit 2a0523f: SIGNOFF PASS with 29 groups; layout byte for byte that of run 36
38_release_slc_eco,signoff,0.271,0.00,0.105,0,0,1.387,release run: revision B on the layout of run 38: SIGNOFF PASS with 30 groups, 93 cells changed
39a_spare_flops_on_port_net,signoff,,,,0,,1.396,revision A with 440 spares and their flops on the clock port's net: sign-off groups passed but the clock tree check missed clk's ss latency (5.567 ns against 5.5); DRC not finished when stopped
39_spare_cells,signoff,0.172,0.00,0.065,0,0,1.396,revision A with 440 spares and 62 ties: 29 groups passed and record failed on 48 more untimed endpoints (spare flops); every project check passed
40_metal_only_eco,signoff,0.171,0.00,0.063,0,0,1.396,revision B in metal only on run 39: 97 spares used; no cell added moved or resized; 159 nets rerouted; base layers via3 met4 via4 met5 unchanged
41_release_slc,signoff,0.172,0.00,0.065,0,0,1.396,release run from a clean checkout of commit 9d0e821: SIGNOFF PASS with 29 groups; layout byte for byte that of run 39; 440 spares
41_release_slc_eco,signoff,0.171,0.00,0.063,0,0,1.396,release run: revision B in metal only on the layout of run 41: SIGNOFF PASS with 30 groups; no cell changed; byte for byte run 40
42_before,signoff,-0.214,-47.5,0.065,,,1.396,release 1.1's layout (run 41) timed at the 105 MHz limits by sign-off's timing group: 442 of 71192 endpoints short
42a,probe,-0.231,-0.23,0.118,,,,flow at 9.5 ns: one endpoint short (core 0 port gate enable after the tree builder moved the gate 800 um); 2 slew pins
42a_firm,probe,0.188,0.00,0.075,0,0,,port gates held firm through the tree: slack and electrical pass at 9.5 ns; +0.456 ns at 10 ns; revision B left 12 shorts in the comparator's pool
42b,probe,0.096,0.00,0.088,0,0,,half the tracks free over the comparator's pool: passes at 9.5 ns; revision B left 4 shorts; passing over crowded spares did not converge
42c,probe,-0.067,-0.07,0.111,0,0,,pools set out before the general clusters (g2 had stood inside the comparator's pool): core 0 gate enable 0.067 ns short
42d,probe,0.088,0.00,0.107,0,0,,port gate enables from the front of their port's buffer tree: slack and electrical pass at 9.5 ns; revision B routes at its first try (92 spares, 155 nets)
42d_eco,probe,0.085,0.00,0.107,0,0,,revision B on run 42d at 9.5 ns: frozen slack and electrical pass (no base-layer change)
42d_10ns,probe,0.361,0.00,0.107,0,0,,revision A's layout of run 42d at 10 ns: slack and electrical pass
43a_probe1,probe,-0.043,-0.04,0.060,0,0,,mended RTL at 9.5 ns: dma_req_addr[30] to the DMA port's issue_noncacheable short; electrical clean
43a_probe3,probe,-0.041,-0.04,0.060,0,0,,after two closing rounds: the same path short; round 2's buffers on a tag macro input at 2.0 ns of slew
43a_final_10ns,probe,0.209,0.00,0.060,0,0,,final layout at 10 ns: setup met, two pins over the slew limit; revision B's ECO stopped for want of an input buffer
43b_probe1,probe,-0.500,-1.39,0.105,0,0,,offer's kind from its registered line: port gate enables short (21 endpoints); electrical clean
43b_probe3,probe,0.041,0.00,0.104,0,0,,after two closing rounds: slack and electrical pass at 9.5 ns
43b_eco,probe,0.040,0.00,0.104,0,0,,revision B on run 43b at 9.5 ns: 91 spares and 153 nets; slack and electrical pass
44a,signoff,,,,,,,release run on commit 5972508 (run 43b's layout byte for byte): slc failed crossings (a spare flop on the raw rst_n); stopped
44b_probe3,probe,-0.054,-0.79,0.067,0,0,,spare flops clear of the reset synchronizers moved the placement: bank lookup to victim_pointer 26 endpoints short at 9.5 ns
44b,route,,,,,,,third closing round took its repair back and left 2319 nets without wire; route check failed; stopped
44c_slc,signoff,0.446,0.00,0.067,0,0,1.428,release 1.2 at 10 ns: SIGNOFF PASS slc (29 groups)
44c_slc_eco,signoff,0.446,0.00,0.068,0,0,1.428,release 1.2 revision B at 10 ns: SIGNOFF PASS slc_eco (30 groups); 91 spares and 153 nets
44c_9.5ns,probe,-0.055,-1.01,0.067,0,0,,release layout at 9.5 ns: 33 endpoints short (endpoint listing on sign-off's extraction)
45_trial30,probe,-0.363,,0.120,,,,mend 31c75dd at 9.5 ns before the closing rounds: dma_req_valid to the DMA port's gate enable; clk tree 6.1 to 6.5 ns by the tree builder; stopped
45_trial31,probe,-0.058,,0.101,,,,mend fd1f701 at 9.5 ns after the closing rounds; +0.293 ns at 10 ns; clk 5.499 ns mean at ss; utilization 52.6% / 52.4%
45_trial32,probe,0.103,,0.116,,,,mend c26a7fb at 9.5 ns; +0.353 ns at 10 ns; clk 6.491 ns mean at ss over 5.5; revision B's ECO stopped for want of a spare buffer near cycles_left
45_trial33,probe,0.144,,0.069,,,,with a spare 8x buffer beside each cycles-left register: clk 5.400 ns; utilization 53.0% / 52.8%; revision B's ECO through
46_slc,signoff,0.441,0.00,0.069,0,0,1.434,release 1.3 at 10 ns: SIGNOFF PASS slc (29 groups)
46_slc_eco,signoff,0.440,0.00,0.069,0,0,1.434,release 1.3 revision B at 10 ns: SIGNOFF PASS slc_eco (30 groups); 103 spares and 178 nets
47_trial34,probe,,,,,,,mend a9cb876 to GDS; revision B's ECO through with 87 spares and 4 repair buffers; build not kept
47_trial35,probe,-0.011,,0.095,,,1.392,mend 512a5f9 at 9.5 ns after the closing rounds; clk 5.436 ns mean at ss; utilization 52.9% / 52.7%; revision B's ECO through with 101 spares and 7 repair buffers
48_slc,signoff,0.231,0.00,0.095,0,0,1.392,release 1.4 at 10 ns: SIGNOFF PASS slc (29 groups); route check at 9.5 ns -0.08 ns open
48_slc_eco,signoff,0.229,0.00,0.095,0,0,1.392,release 1.4 revision B at 10 ns: SIGNOFF PASS slc_eco (30 groups); 108 spares and 164 nets
49_trial49a,probe,0.082,,0.088,,,1.409,mend 031ceb2 at 9.5 ns after the closing rounds; route check 0.00 ns (A) and +0.08 ns (B); clk 4.845 ns and ring_clk 3.013 ns mean at ss; utilization 53.2% / 53.0%; revision B's ECO through with 104 spares
49_trial49b,probe,,,,,,,ring bridge and reset synchronizers moved beside the ring pins after global placement; closing rounds left a slew miss that grew to 2.59 ns; revision B's ECO stopped for want of routable spares; build not kept
49_trial49c,probe,,,,,,,ring bridge alone moved beside the ring pins; the fix stage did not converge in 20 minutes and was stopped; build not kept
50_slc,signoff,0.327,0.00,0.088,0,0,1.409,release 1.5 at 10 ns: SIGNOFF PASS slc (29 groups); ring_clk 3.013 ns at ss open
50_slc_eco,signoff,0.328,0.00,0.088,0,0,1.409,release 1.5 revision B at 10 ns: SIGNOFF PASS slc_eco (30 groups); 104 spares and 160 nets
