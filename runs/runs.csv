run,date,commit,stage,cells,cell_area_um2,utilization_pct,func_wns_ns,func_tns_ns,shift_wns_ns,capture_wns_ns,capture_tns_ns,worst_hold_ns,overflow,drc,note
S1,2026-12-22,c2ef06b,synthesis,46982,651477,,,,,,,,,,first full synthesis; sixteen detectors with their own step logic
P1,2026-12-22,c2ef06b,placement,56734,827381,58.8,0.115,0.000,1.370,-0.204,-0.449,,,,core sized from S1; one tie cell per constant pin
S2,2026-12-22,4429e2d,synthesis,34352,554917,,,,,,,,,,one detector step unit per lane
P2,2026-12-22,4429e2d,placement,43333,714808,54.3,-0.028,-0.028,2.652,-0.182,-0.988,,,,core still sized from S1
P3,2026-12-22,4429e2d,placement,43336,714057,51.9,0.014,0.000,2.835,-0.194,-0.871,,,,core sized from P2
P4,2026-12-22,4429e2d,placement,39294,684727,50.8,0.013,0.000,2.835,-0.194,-0.865,,,,tie cells shared by up to eight pins
P5,2026-12-22,d3789f6,placement,39306,686360,51.9,-0.081,-0.739,2.691,-0.177,-1.412,,,,core sized from P4
P6,2026-12-22,090853f,placement,38201,692890,52.2,0.425,0.000,2.508,-0.197,-0.822,,,,detector state copy takes the selection out of the floor update
P7,2026-12-22,bc8682d,placement,38190,692731,52.2,0.425,0.000,2.508,-0.197,-0.822,,,,read registers placed at their SRAM pins (farthest 31 um)
G1,2026-12-22,6c73c53,global route,39269,,52.6,0.030,,,,,-1.83,3963,,clock tree built; 648 nets cross row B; lane band 500 um
P8,2026-12-22,6c73c53,placement,39200,701523,52.5,0.225,0.000,2.377,-0.216,-1.750,,,,lane band 640 um; scan chains stitched
G2,2026-12-22,607a4bd,global route,39200,,52.5,-0.250,,,,,-0.52,13,,lane band 640 um; 230 nets cross row B; overflow at the east end of row B
R1,2026-12-22,6c73c53,global route (stopped),42623,771784,55.1,0.090,0.000,,,,0.050,6076,,clock tree in 46 s with 852 trunk nets on the rule; setup and hold one corner at a time; global route stopped after 13 min and two rounds of 50 iterations; overflow from a 5-iteration probe; all of it across SRAM row B
P9,2026-12-22,77efc20,placement,39225,701961,52.5,0.229,0.000,2.403,-0.201,-1.663,,,,core 2524.8 um wide with a 19.68 um passage east of the SRAM rows
G3,2026-12-22,77efc20,global route,39225,,52.5,-0.010,,,,,-1.73,0,,no overflow; 8 min 37 s
R1D,2026-12-22,9678b86,detailed route,39225,,52.5,-2.060,-29.980,,,,-1.89,0,0,repair on global-route parasitics left setup and hold misses; first detailed route clean before antenna repair (26 antenna nets); not completed in this session
R2,2026-12-22,607a4bd,global route (stopped),42333,769188,55.0,0.160,0.000,,,,0.080,,,passage floorplan; setup and hold one corner at a time after the tree; global route stopped after 17 min and 91 extra iterations
R3,2026-12-22,226b283,GDS,42717,774139,55.2,-4.125,-114.900,,-4.125,-144.700,-0.699,0,0,sign-off layout and timing groups; 49 min route; slew up to 8.5 ns on nets rerouted round row B; hold misses left by repair; DRC and LVS not run
R4,2026-12-22,3c6b339,GDS,42628,773011,55.1,-1.378,-34.000,,-1.410,-49.640,-0.680,0,0,sign-off layout and timing groups; hold repaired past clk_div8 (1 end left); repair after the last global routes; 45 min route; 164 slew pins led by tied SRAM A_BM inputs
R5,2026-12-22,fec317c,detailed route,,,,-1.610,-69.440,,,,-1.58,0,0,ties by pin; tx_ready_q at its tree's root; route stage 2444 s; flow's extraction with the LEF's vias (slack as sign-off extracts; hold with both corners loaded)
R6,2026-12-22,204ef6c,detailed route (stopped),,,,-1.610,-69.440,,,,,0,0,post-route ECO in the route stage's session stopped on EST-0104
R7,2026-12-23,0537cd1,GDS (dropped),,,,-4.410,-197.930,,,,-1.70,0,0,ECO stage that routes every net again: new detours; flow's extracted figures
R5F,2026-12-23,17630a8,sign-off,42598,772325,55.1,-1.608,,4.877,-1.608,,0.040,0,1,full sign-off: FAIL on drc (TM1.b); slack (setup; recovery -0.528); electrical (57 slew and 17 load pins); top_layer open as a tool row; LVS clean; 35.8 mW; IR 0.19%; EM 20.3%
R8,2026-12-23,17630a8 + trial,detailed route (crashed),,,,-1.610,-69.440,,,,,0,0,ECO in the route session with placement estimates: global_route -end_incremental crashed (signal 11) after marking 332 nets; not in the flow
R9,2026-12-23,54c15a4,sign-off,43543,783120,55.5,-0.114,-0.184,1.783,-1.429,-16.620,0.019,0,0,wire RC fitted to R5F's extraction; full sign-off FAIL on slack (capture at tx_ready_q's scan input behind six delay cells); clocks (capture port skew 0.544); electrical (13 slew pins on constant test nets and SRAM pins); antenna (1 net); DRC and LVS clean; 36.0 mW
R10,2026-12-23,5d590e2,sign-off timing groups,,,,-0.402,-0.550,,-0.958,-13.820,-0.030,0,,scan input left out of hold repair; bypass mux on a register leaf; port skew 0.654; func path through 31 chained rebuffer cells
R11,2026-12-23,24e833a,global route (stopped),,,,,,,,,,,,route stage on R10's tree; stopped for R12
R12,2026-12-23,bb45948,sign-off,43523,783004,55.5,-0.056,-0.056,1.835,-0.630,-6.347,0.060,0,0,full sign-off FAIL (26 groups passed): setup func -0.056 (a detector clock gate enable); capture -0.630 (half-period paths from tx_ready_q); 1 SRAM slew pin 5 ps over; DRC LVS antennas and clocks clean; 36.0 mW
R13,2026-12-23,ab195e0 + placement changes,placement (stopped),39844,706941,52.1,,,,-0.130,-1.474,,,,core 1077.3 um gave a 3245 x 1801 um die (5.844 mm2) over the outline's 5.84 mm2; stopped for R14
R14,2026-12-23,4d112f3,detailed route,39823,706589,52.3,,,,,,,0,0,clk skew 1.209 ns at the clock stage (1.757 to 2.966 ns from the pad's core side); extracted before the ECO: clk group +0.20 ns; the ECO stage stopped three times (getLayerRules; GRT-0703 inside repair_timing; unrouted nets after 5 nets routed with 0 markers); runs/r14_closure.rst
R15,2026-12-23,7f9e273,ECO (stopped),,,,,,,,,,,,make signoff from a clean clone with an empty build folder; the ECO stage stopped on getLayerRules's arguments; runs/r14_closure.rst
E15,2026-12-23,a0ba524,ECO on R15's routed database,,,,,,,,,,,,three forms of the ECO stage; the incremental global route rerouted 0 nets (GRT-0009) and left net16632 unrouted; a whole global route after each change routed all 5 changed nets with 0 router markers; runs/r16_signoff.rst
R16,2026-12-23,1bbacd0 then a0ba524,sign-off,43903,788348,55.3,0.178,0.000,2.881,-4.618,-5.305,0.045,0,376,full sign-off FAIL from a clean clone: func setup met and slew met; capture -4.618 (ten hold delay cells from the divided clocks' hold repair); the ECO's router left 72 trunk nets open (LVS and routing); 136 SRAM input buffer supply pins on no net; runs/r16_signoff.rst
E16,2026-12-23,5c4105f,ECO on R16's routed database,,,,,,,,,,,,sign-off's electrical and slack groups on R16's route-stage database: slew load and func setup met; the trunk rule taken off during the ECO's route also left 73 trunk nets open; the ECO at margin 0 with the divided and forwarded clocks out changed nothing
C17,2026-12-23,c9b1e68 (clock_gate_taps 1),clock tree,,,,,,,,,-1.66,,,clock gates hung at the tree level nearest the median on R16's placed database: clk skew 0.972 ns (1.767 to 2.738) against R16's 1.209 ns; not carried further; runs/r16_signoff.rst
R17,2026-12-23,c9b1e68 then 5c4105f,sign-off (first release candidate),43813,786715,55.2,0.001,0.000,2.949,0.001,0.000,-1.055,0,0,release run from a clean clone: DRC LVS antennas IR clean; capture and func setup met; func hold -1.055 on 10 output-port registers (divided clocks left out of the flow's hold repair); clock slew 7 pins at 0.221 ns (typical); ECO changed nothing; runs/r16_signoff.rst
C18,2026-12-23,c0fcb32,clock tree,,,,,,,,,0.11,,,one-corner sessions after the tree on the placed database: divided clocks' hold -1.286 to +0.12 ns (slow; 24 delay cells) and +0.061 to +0.11 ns (fast; 4 cells); 100 of 880 far registers moved to a nearer leaf; runs/r18_clock_stage.rst
R18,2026-12-23,c0fcb32,sign-off (stopped in DRC),,,,0.178,0.000,6.209,0.115,0.000,0.028,0,,clean clone; func hold met (+0.182/+0.092/+0.028); clock slew 0.174 ns on 8 staging registers cut off by SRAM row A; capture port skew 0.504 ns against 0.5; LVS 26 of 26; sign-off stopped during DRC when R20 started; shift WNS from sign-off's setup items alone (the sync input's 7.512 ns bound) which leave out the recovery checks at the RESET_B pins under rst_n's 7.512 ns bound (R25 reads +6.203 that way and +2.907 with them); runs/r18_clock_stage.rst
C19,2026-12-23,af048ed (clock_gate_taps 1; clk register subtree delayed),clock tree,,,,-0.59,-5.60,,,,,,,clock stage only on the placed database: clk skew 0.734 ns after the tree and 0.911 ns after the one-corner sessions against 1.279 ns; setup estimate worse; not carried to routing; runs/r18_clock_stage.rst
R20,2026-12-23,af048ed,sign-off,43894,788132,55.3,0.274,0.000,6.200,0.092,0.000,0.029,0,0,clean clone: setup and hold met in every mode and corner; clock slew 136 ps and port skew 0.461 ns met; DRC LVS IR clean; FAIL on the stale func hold and slew pending rows and on the trunk faults (14 former leaf nets routed without the trunk rule); shift WNS from sign-off's setup items alone (the sync input's 7.512 ns bound) which leave out the recovery checks at the RESET_B pins under rst_n's 7.512 ns bound (R25 reads +6.203 that way and +2.907 with them); runs/r18_clock_stage.rst
R21,2026-12-24,cc949bd,sign-off,,,,,,,,,,0,0,clean clone: slack clocks faults and DRC passed; FAIL on one antenna net (register_address[0] ratio 205.37 on Metal4) after three antenna rounds; make clock-check trunk items pass; runs/r18_clock_stage.rst
R22,2026-12-24,011976e,sign-off (release 1.0),43875,787718,55.3,0.014,0.000,6.201,0.014,0.000,0.045,0,0,release run from a clean clone: SIGNOFF OPEN with only the top_layer tool row; clock slew 119 ps; port skew 0.398 ns; --release FAIL on top_layer alone; make clock-check misses clk skew 0.958 ns (1.469 ns measured again with the wires at f7d1f4b; runs/r23_clock_balance.rst); shift WNS from sign-off's setup items alone (the sync input's 7.512 ns bound) which leave out the recovery checks at the RESET_B pins under rst_n's 7.512 ns bound (R25 reads +6.203 that way and +2.907 with them); runs/r18_clock_stage.rst
R23,2026-12-24,f7d1f4b,route (stopped in the ECO stage),,,,-0.096,,,,,,0,,clean clone: clk balanced at the clock stage (0.300 ns estimate); routed clk skew 0.520 ns (2.768 to 3.288) by make clock-check on the routed database; three held-peak gate enables at -0.096 -0.044 -0.020 ns on sign-off's extraction; the ECO's pin swap stopped with a segmentation fault; runs/r23_clock_balance.rst
R24,2026-12-24,e3fb15e,route (stopped),,,,,,,,,,,,clean clone: clk balanced again on the global routes (3.063 to 3.355 ns); the second repair stopped with EST-0104 after the antenna round; runs/r23_clock_balance.rst
R25,2026-12-24,015c083,sign-off (release 1.1),45466,815282,56.3,0.172,0.000,2.907,0.172,0.000,0.022,0,0,release run from a clean clone: SIGNOFF OPEN with only the top_layer tool row; every project script passes; make clock-check clk skew 0.379 ns (2.902 to 3.281); clock slew 111 ps; port skew 0.355 ns; the ECO stage changed nothing; shift WNS is sign-off's setup_slack_shift: rst_n's 7.512 ns bound at a detector's RESET_B (recovery) through nine placement buffers; its setup items alone read +6.203 at the sync input; runs/r23_clock_balance.rst
B1,2026-12-24,dc56ec5 (working tree),revision B ECO (stopped in routing),,,,,,,,,,,325,the kit's legaliser places the 421 new cells; 325 router markers after ten iterations (230 Metal2 shorts at new pins under held Metal2); runs/b1_revision_b_eco.rst
B2,2026-12-24,dc56ec5 (working tree),revision B ECO (stopped in routing),,,,,,,,,,,46,routing-aware placement; five clock leaf nets over new pins; runs/b1_revision_b_eco.rst
B3,2026-12-24,dc56ec5 (working tree),revision B ECO (stopped at antennas),,,,,,,,,,,0,no new pin within 0.5 um of a clock wire; 26 held nets rerouted in pass 2; four antenna violations with no diode step; runs/b1_revision_b_eco.rst
B4,2026-12-24,dc56ec5 (working tree),revision B ECO,,,,-0.982,,,-0.982,,0.039,,0,diodes in the scratch copy; sign-off --only frozen slack goals: cells_added 421 cells_removed 221 nets_rerouted 779; frozen placement failed on the 221 removed cells; runs/b1_revision_b_eco.rst
B5,2026-12-24,e3e578a (working tree),revision B ECO (stopped in routing),,,,,,,,,,,1,repair on the placement's wires; one marker of the router's own after a three-iteration pass; runs/b1_revision_b_eco.rst
B6,2026-12-24,e3e578a (working tree),revision B ECO,,,,-1.600,,,-1.600,,0.037,,0,full pass when no held net is in the way; frozen 7 of 7; nets_rerouted 803; a nor2_1 on a 1133 um route round SRAM row B; runs/b1_revision_b_eco.rst
B7,2026-12-24,3ff861a,revision B ECO,,,,-0.211,,,,,,,0,repair on global routes; a kept path (acquisition_reset into the sequencer) whose flop drove 143 fF of new cones; runs/b1_revision_b_eco.rst
B8,2026-12-24,07fbd7c then 5ea8d46,revision B ECO,,,,-1.138,,,,,,,0,one isolation buffer a kept net; at 07fbd7c two new cells landed on kept flops (DPL-0033 at the fill) since the legaliser indexed rows and rows split by an SRAM share a height; at 5ea8d46 (R26's clone) a new nand4_1 drove 118 fF; runs/b1_revision_b_eco.rst
B9,2026-12-24,39816df,revision B ECO,,,,-0.027,,,-0.027,,0.022,,0,new gates sized for 1.5 ns in hand before buffering; the routed database of R26; runs/b1_revision_b_eco.rst
R26,2026-12-24,07fbd7c and 39816df (base stages from 842942f),sign-off (both revisions),45466,815282,56.3,0.172,0.000,2.907,0.172,0.000,0.022,0,0,"clean clone: base byte for byte R25 and SIGNOFF OPEN with the top_layer row alone and every project script passing; revision B (B9's database) SIGNOFF FAIL with 25 groups passed: routing 6 shorts, DRC 27 spacing markers, LVS 7 shorts, setup -0.027 ns, fanout 4 pins at 9; scan-sim fails on revision B; runs/b1_revision_b_eco.rst"
B10,2026-12-24,86f008a,revision B ECO,,,,-0.031,,,,,,,0,every held wire an obstruction (1.33 million); sign-off --only: routing 6 shorts and 23 spacing markers at R26's places; fanout 4 pins at 9; runs/b1_revision_b_eco.rst
B11,2026-12-24,e66518b (working tree),revision B ECO,,,,-0.037,,2.907,-0.037,,0.021,,0,"the router's patches held as obstructions and compared; a kept driver at the fanout limit hands a scan data load to its isolation buffer; sign-off --only: routing open on top_layer alone, electrical 28 of 28, cells_added 549, nets_rerouted 905; runs/b1_revision_b_eco.rst"
B12,2026-12-24,59a20ac,revision B ECO,,,,0.115,,2.905,0.115,,0.022,,0,"new nets over 300 um buffered (44 repair buffers); sign-off --only: routing open on top_layer alone, electrical, frozen and antenna pass, cells_added 567, nets_rerouted 921; runs/b1_revision_b_eco.rst"
R27,2026-12-24,583a48f,sign-off (release 1.2: revision B),45812,818287,56.4,0.115,0.000,2.905,0.115,0.000,0.022,0,0,release run from a clean clone with an empty build folder and HOME (2 h 28 min): revision B SIGNOFF OPEN with only the top_layer tool row and 29 groups passed (frozen 7 of 7; goals 7 of 7: 567 cells added; 221 removed; 0 moved; 921 nets rerouted); release 1.1 rebuilt byte for byte R25 and SIGNOFF OPEN with the same row; every project script passes on both; revision B clk skew 0.369 ns; power 37.24 mW; revision B's database byte for byte trial B12's; runs/b1_revision_b_eco.rst
C20,2026-12-25,"bea86cb working tree (R27's tree settings, unchanged)",clock tree,,,,0.00,,,,,,,,"36.62 mW at the clock stage (placement estimate, typical corner, R27's activity); clk 2.778 to 3.078 ns after the slow session; 102 balance buffers; R25's placed database; runs/c20_clock_power.rst"
C21,2026-12-25,"bea86cb working tree (sg13g2_buf_4 tree and leaves, no dummy loads)",clock tree,,,,-0.22,,,,,,,,32.37 mW; clk 4.402 to 4.712 ns; 620 balance buffers; R25's placed database; runs/c20_clock_power.rst
C22,2026-12-25,bea86cb working tree (as C21 with buffers 200 um apart),clock tree,,,,-0.06,,,,,,,,"33.35 mW; clk 3.285 to 3.773 ns, skew 0.488 ns; 430 balance buffers; R25's placed database; runs/c20_clock_power.rst"
C23,2026-12-25,"bea86cb working tree (sg13g2_buf_2 leaves, buffers 200 um apart)",clock tree,,,,,,,,,,,,stopped in the clock stage's setup repair (tree stage setup -1.14 ns); no figures; R25's placed database; runs/c20_clock_power.rst
C24,2026-12-25,"bea86cb working tree (sg13g2_buf_4 leaves, no dummy loads)",clock tree,,,,0.24,,,,,,,,33.40 mW; clk 3.310 to 3.691 ns; 277 balance buffers; R25's placed database; runs/c20_clock_power.rst
C25,2026-12-25,"bea86cb working tree (sg13g2_buf_2 leaves and balance buffers, no dummy loads)",clock tree,,,,0.08,,,,,,,,31.91 mW; clk 3.514 to 3.869 ns; 270 balance buffers; taken to the first routed trial; R25's placed database; runs/c20_clock_power.rst
C26,2026-12-25,bea86cb working tree (as C24 with buffers 150 um apart),clock tree,,,,0.19,,,,,,,,34.09 mW; clk 3.089 to 3.431 ns; 292 balance buffers; R25's placed database; runs/c20_clock_power.rst
C27,2026-12-25,bea86cb working tree (as C24 with height 1 at sg13g2_buf_4),clock tree,,,,-0.02,,,,,,,,32.78 mW; clk 3.511 to 3.883 ns; 382 balance buffers; R25's placed database; runs/c20_clock_power.rst
C28,2026-12-25,bea86cb working tree (as C24 with heights 1 and 2 at sg13g2_buf_4),clock tree,,,,-0.06,,,,,,,,32.57 mW; clk 3.732 to 4.104 ns; 410 balance buffers; R25's placed database; runs/c20_clock_power.rst
C29,2026-12-25,bea86cb working tree (as C25 with heights 0 and 1 at sg13g2_buf_2 and sg13g2_buf_4),clock tree,,,,,,,,,,,,stopped in the clock stage's repair_design with ORD-2018 (pin is not an ITerm) after the height sizing; not taken further; runs/c20_clock_power.rst
R28,2026-12-25,"f5e5cd0 (copy, THREADS=6)",revision B ECO,,,,-0.078,,,,,,0,,"C25's tree routed (65 min); ECO stage view -0.078 ns at a detector floor register, its resizer crashed (signal 11); --only power,electrical,clocks on revision B: 32.23 mW, clock 9.39 mW, clock slew 127.8 ps, capture port skew 0.726 ns FAIL; runs/r28_leaner_tree.rst"
R29,2026-12-25,9ab653c,route,,,,,,,,,,,,release run from a clean clone; stopped after 15 min: removing 18 chained rebuffer cells after the 0.35 ns buffering repair crashed in the global router; runs/r28_leaner_tree.rst
R30,2026-12-25,fb50322,route,,,,,,,,,,,,"release run from a clean clone; clock stage 32.26 mW on the placement estimate, clk 3.267 to 3.651 ns; stopped after 12 min on GRT-0116 in the route stage's third balance pass; runs/r28_leaner_tree.rst"
R31,2026-12-25,f4b6d8b,sign-off (revision B),46119,813758,56.2,0.163,,2.964,-0.120,,0.072,0,0,"power recovery run from a clean clone beside the locked limits (2 h 4 min): both SIGNOFF FAIL on capture setup alone (-0.141 ns base, -0.120 ns revision B, one lock-up latch path) besides top_layer; goals met: 33.13 mW (base 33.11), clock group 10.27 mW; clock-check fails clk skew 0.538 ns (base 0.533); every other project script passes; not released; runs/r28_leaner_tree.rst"
T12,2026-12-25,"384c0c4 (copy, window 0.30, THREADS=7)",route,,,,,,,,,,,,"balance on the global routes with per-register offsets from R31: passes of 64, 29, 42 and 38 buffers, the third raised the top by 0.34 ns; ended 0.394 ns; capture relief 8 endpoints under 0.35 ns, worst +0.166 ns, 0 hold cells; stopped before detailed routing; runs/r32_capture_skew.rst"
R32,2026-12-25,384c0c4,route,,,,,,,,,,,,"release run from a clean clone; balance passes of 44, 20, 6 and 41 buffers, the fourth raised the top to 4.319 ns, ended 0.538 ns; stopped by a machine restart before detailed routing; runs/r32_capture_skew.rst"
T13,2026-12-25,"897f13c (copy, THREADS=7)",route,,,,,,,,,,,,"chains at their loads, six passes: converged in three (44 and 6 buffers), clk 3.617 to 3.954 ns, 0.336 ns on the offset delays; capture relief worst +0.189 ns, 0 hold cells; stopped by a machine restart in detailed routing; runs/r32_capture_skew.rst"
R33,2026-12-25,897f13c,route,,,,,,,,,,,,"release run from a clean clone; balance as T13 to the digit; stopped as detailed routing began on DRT-0352 (guides left congested by the incremental global routes); a full global route of its 5_1_grt.odb had no overflow; runs/r32_capture_skew.rst"
T14,2026-12-25,"897f13c (copy, window 0.30, THREADS=7)",route,,,,,,,,,,,,"balance 64 buffers in 55 chains, 0.299 ns on the offset delays; stopped on DRT-0352 as R33; runs/r32_capture_skew.rst"
R34,2026-12-25,a529edf,sign-off (base; stopped),,,,,,,,,,0,0,"release run from a clean clone; full global route before detailed routing, 0 overflow, 0 router violations; detailed router's antenna repair 357 diodes (up to 97 on one net), 13 fanout misses; the ECO stage rerouted 64 nets and sign-off found 76 clk tree nets open (routing, LVS, parasitics) and 516 Metal2 spacing markers; capture setup passed; clock-check clk 0.488 ns on the base, 178 trunk segments too close; revision B's sign-off killed out of memory, the base's stopped; runs/r32_capture_skew.rst"
R35,2026-12-25,"a529edf with window 0.30 (clone-only commit e370b85)",sign-off (base; stopped),,,,,,,,,,0,0,"as R34 with the 0.30 ns window: balance 0.299 ns on the global routes, clock-check clk 0.601 ns on the base (3.388 to 3.989 ns), 110 trunk segments too close, 76 open clk tree nets; sign-off stopped; runs/r32_capture_skew.rst"
T15,2026-12-25,"a529edf (copy from R34's clock stage, full global route after the balance, THREADS=6)",route,,,,,,,,,,0,0,"no DRT-0352; detailed router's antenna check 36 nets, 75 then 6 diodes; 4 fanout misses left (clkbuf_6_18_0_clk_in_regs 22 loads); clock-check on 5_2_route.odb: trunk spacing passes, clk 0.470 ns (3.397 to 3.868); the balance's 0.336 ns on incremental routes read 0.434 ns on the full route; runs/r32_capture_skew.rst"
T16,2026-12-25,"a529edf (copy as T15, each balance pass on a full global route, THREADS=6)",route,,,,,,,,,,0,,"six passes of 44, 29, 31, 18, 2 and 2 buffers, ended 3.800 to 4.138 ns (0.338 ns); the next full route read 0.522 ns; stopped before detailed routing; runs/r32_capture_skew.rst"
T17,2026-12-25,"68a1a11 (copy; ECO and final stages by hand on T15's 5_2_route.odb)",sign-off (base),,805260,,0.228,,,,,0.045,,0,"ECO stage balance on the extraction: 13 buffers, 26 changed nets plus 10 held signal nets routed with every other wire held after eco_clear.py moved 2 buffers off held trunk wires (without it 4 markers stayed); clock-check passes, clk 0.380 ns (3.498 to 3.879), trunk spacing clean; sign-off on the base: all groups pass but record (trial) and the top_layer tool row; power 32.723 mW, clock group 9.878 mW; runs/t17_post_route_balance.rst"
R36,2026-12-25,68a1a11,sign-off (revision B failed; its run stopped),,,,,,,,,,0,0,"release run from a clean clone; route stage gave T15's 5_2_route.odb to the byte; ECO stage balance 16 buffers, 38 nets routed with every other wire held, clk 0.375 ns after it (3.511 to 3.887); revision B failed electrical and slack: a repair buffer legalised south of SRAM row B left a 1,353 um held-wire route from a new nor2_1 (3.42 ns slew, setup -1.713 ns at 16 endpoints); revision B's sign-off stopped in DRC; runs/r36_release_candidate.rst"
T18,2026-12-25,"fea1743 (make revb on a copy of R36's build)",sign-off (revision B),,,,0.153,,,,,0.044,,,"revision B's post-route repair: one sg13g2_buf_8 at eco_revb_520, 2 nets routed in one held-wire pass; sign-off's slack, electrical and parasitics groups pass; runs/r36_release_candidate.rst"
R37,2026-12-25,fea1743,sign-off (release 1.3),45784,808283,,0.153,,,0.153,,0.044,0,0,"release 1.3: make signoff --record from a clean clone, 2 h 35 min; base equals R36 and revision B equals T18 to the byte; both SIGNOFF OPEN on the top_layer tool row alone (29 and 30 groups pass); every project script passes on both; revision B 32.745 mW (clock group 9.900 mW), base 32.730 mW; clk 0.375 ns; runs/r36_release_candidate.rst"
T19,2026-12-26,"6965b54 (R37's placed database; clock, route and ECO stages)",ECO (stopped in its routing),43509,,,,,,,,,0,0,"clk's tree by structure: 1,224 leaves, 235 groups, 156 gate clones, 4 trunk levels and the root, 8 to 11 cells from the pad; clock stage 1.764 to 2.062 ns, 21 balance buffers, 1,128 hold cells, 31.68 mW estimated (R37 32.29); two earlier clock-stage sessions stopped (enable rule, 0.819 ns skew); route 42 min, no violations; ECO balance 1.640 to 2.390 ns before (one register behind a cut-off buffer), 1.920 to 2.278 after with 42 buffers; held-wire routing stopped on two clock leaf nets, then on 2 spacing markers of the rerouted top trunk net at the rx bypass mux; 63 balance buffers, 1,296 hold cells before its routing; runs/t19_structured_tree.rst"
T20,2026-12-26,"8dd1fbe (R37's placed database; clock to final stages and revision B)",final (base and revision B),43298,,,,,,,,,0,0,"clk's tree by structure with T19's fixes: 1,205 leaves, 232 groups, 156 gate clones, no cut-off buffers, 7 balance buffers, none in the ECO; clk 1.452 to 1.806 ns (skew 0.354) on the base and 1.452 to 1.809 (0.357) on revision B by make clock-check, 8 to 11 cells from the pad; 1,191 hold cells; clock-check, cell-kinds and revb-wire-check (566 trunk nets unchanged) pass; power estimate 31.41 mW at the clock stage; base final database equals R38's to the byte; runs/t20_structured_tree.rst"
R38,2026-12-26,8dd1fbe,sign-off (stopped in DRC after electrical failed),,,,,,,,,,0,0,"release run from a clean clone beside T20; base and revision B final databases equal T20's; sign-off failed electrical on both, one pin: _55837_/Y (inv_1, 1,240 um round SRAM row B) 313.2 fF on the base and 322.1 fF on revision B against 300, which the ECO's repair_design had reported and left; every other group that reported passed but the top_layer tool row; power 31.426 mW (base) and 31.438 mW (revision B); stopped in DRC; runs/r38_release_candidate.rst"
T21,2026-12-26,"3ee61fc (ECO stage on R38's 5_2_route.odb)",ECO,,,,,,,,,,,0,"the ECO buffers a driver that repair_design leaves over a limit: max_cap16866 (buf_8) beside _55837_, two held-wire passes, 89 fF of wire on the ECO's extraction and no core pin over a slew or load limit; runs/r38_release_candidate.rst"
R39,2026-12-26,3ee61fc,sign-off (release 1.4),43645,768779,,0.248,,,0.248,,0.068,0,0,"release 1.4: make signoff --record from a clean clone, 2 h 39 min; routed database equals R38's, ECO buffers R38's failing net; both SIGNOFF OPEN on the top_layer tool row alone (29 and 30 groups pass, goals 7 of 7 and 11 of 11); every project script passes on both; revision B 31.438 mW (clock group 8.497 mW), base 31.426 mW; clk 1.452 to 1.810 ns (0.358 ns), 8 to 11 cells from the pad, 7 balance buffers, 1,191 hold cells; port skew 0.397 ns; runs/r39_release.rst"
T22,2026-12-26,"8619374 with the constraints and scan enable leaves of c0eea62",placement,39823,712540,52.5,0.238,0.000,3.017,-0.162,-1.376,,,,"scan_en timed in shift and capture at placement with ideal clocks: buf_1 leaves -0.91 ns to a scan enable pin in capture, buf_4 leaves +0.31 ns; scan_en to the tester outputs -3.01 ns (capture) and -20.52 ns (shift) in one period, given a third and a second; capture WNS is the rx and tx_ready inputs with ideal clocks; runs/t22_scan_enable.rst"
T23,2026-12-26,e101395,final database; sign-off's timing groups,,,,,,,0.201,,-0.514,,,"receiver FIFO written from the pins and scan_en timed, base only; ECO routing stopped on one antenna net (238 against 200) until the diodes got three rounds; a group net round history SRAM 6 (4,104 um for 378) made the ECO's balance delay clk to 2.397 to 2.756 ns, so shift and capture hold failed at the FIFO's Gray pointer synchronizer (-0.514 ns) and capture port skew at 0.871 ns; scan_en reached a gate clone through sg13g2_buf_1 fanout buffers, +0.201 ns; runs/t23_receiver_and_scan_enable.rst"
R40,2026-12-26,5912fb2,ECO (stopped),,,,,,,,,,,,"release candidate with the receiver, report and scan_en changes; ECO routing stopped on two Metal2 spacing markers between two trunk nets at the rx clock bypass mux, after the ECO's balance rerouted trunk nets towards an SRAM clock pin at 2.552 ns whose leaf was routed 1,980 um for 188; runs/r40_release_candidate.rst"
T24,2026-12-26,"732a918, then 024a6be (clock stage on R40's placement)",clock tree,,,,,,,,,,,,"SRAM cuts for groups and the first trunk level: no leaf or first-level pin cut off (R40: 1 leaf, 22 group, 9 trunk), clk 1.535 to 1.831 ns at the clock stage against 1.784 to 2.070; gate clones' own scan_en tree, 23 buffers: capture setup from scan_en +1.93 ns (flops) and +3.09 ns (clones) with placement parasitics; runs/r40_release_candidate.rst, runs/t23_receiver_and_scan_enable.rst"
R42,2026-12-26,024a6be,ECO (stopped),,,,,,,,,,,,"release candidate with the SRAM cuts and the clones' scan_en tree; synthesis and placement equal R40's; ECO balance found clk at 1.467 to 1.818 ns (0.350 ns) and changed nothing; ECO check stopped on one antenna net that five rounds of route-stage diodes left (a 212 um Metal2 run to a hold cell, 268 against 200); runs/r42_release_candidate.rst"
T25,2026-12-26,"b3af1e1 (ECO stage on R42's routed database)",ECO,,,,,,,,,,,0,"an sg13g2_buf_4 ahead of the antenna pin hold16582/A; 2 nets routed in one pass, no marker, no diode; ECO check passes with clk unchanged; runs/r42_release_candidate.rst"
R43,2026-12-26,"b3af1e1 (R42's clone, from the ECO stage)",sign-off (base; revision B stopped),43266,774331,,0.296,,,0.296,,0.049,0,0,"ECO buffered the antenna pin; base SIGNOFF FAIL on gatesim alone beside the top_layer row: the ready clock mux's test input hung below gate clone 105 and reset_chip's capture part failed on the final netlist; runs/r43_gate_clock.rst"
R44,2026-12-26,"9446ffa (R42's clone, from the ECO stage)",sign-off (release 1.5),43568,777049,,0.289,,2.746,0.289,,0.050,0,0,"release 1.5: both SIGNOFF OPEN on the top_layer tool row alone (29 and 30 groups pass, gatesim 24 of 24, faults 13 of 13); every project script passes on the base; revision B fails make clock-check's trunk/spacing on 4 of 10,863 segments next to ECO-routed wires; revision B 31.95 mW (clock group 8.80 mW); clk 1.467 to 1.817 ns; port skew 0.318 ns; runs/r44_release.rst"
T26,2026-12-26,"9446ffa with the grown clock shapes cut only around routed pins (ECO stages on R44's routed database)",revision B ECO,,,,,,,,,,,,"revision B make clock-check trunk/spacing still fails: the same 4 segments as R44 and u_core.clk_div8 0.216 um from eco_revb_net_357; the change was not kept; runs/r44_release.rst"
T27,2026-12-26,"14d9231 (ECO stages on R44's routed database)",ECO (base and revision B),,,,,,,,,,,0,"held trunk wires keep the doubled spacing except within 3 um of their own pins; revision B ECO routed 677 nets in 3 passes, no clock net in the way; make clock-check passes on both, trunk/spacing 0 of 10,867 segments (R44 revision B: 4 of 10,863); runs/t27_trunk_spacing.rst"
R45,2026-12-26,14d9231,sign-off (release 1.6),43567,777044,,0.285,,2.754,0.284,,0.050,0,0,"release 1.6, one run from an empty build folder and HOME (2 h 25 min): both SIGNOFF OPEN on the top_layer tool row alone (29 and 30 groups pass, gatesim 24 of 24, faults 13 of 13); every project script passes on both; make clock-check trunk/spacing 0 of 10,867 segments on both; revision B 31.95 mW (clock group 8.80 mW); clk 1.467 to 1.817 ns; port skew 0.321 ns; make handoff passes; runs/r45_release.rst"
R46,2026-12-27,cb321f1,GDS (trial),43240,774246,,,,,,,,,,"core supply rings 5.0 um apart; the release run was stopped after the base's GDS, with revision B in its ECO, since the deliberate fault, tried on that GDS, drew its line below the lowest long TopMetal2 shape, the seal ring's, rather than the core ring (a38cc95); the wide-space check of 3523e76 on its base GDS: no marker of M1.e, M1.f, Mn.e, Mn.f or TM2.bR, in 91 s; its base GDS is byte for byte R47's; runs/r47_release.rst"
R47,2026-12-27,a38cc95,sign-off (release 1.7),43541,776966,,0.275,,2.653,0.274,,0.057,0,0,"release 1.7, one run from an empty build folder and HOME (1 h 26 min): core supply rings 5.0 um apart; both SIGNOFF OPEN on the top_layer tool row alone (29 and 30 groups pass, gatesim 24 of 24, faults 14 of 14); every project script passes on both, make wide-space-check no marker on either GDS; revision B 31.96 mW (clock group 8.81 mW); clk 1.472 to 1.795 ns; port skew 0.416 ns; make handoff passes; runs/r47_release.rst"
