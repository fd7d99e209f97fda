run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
part_run1,polar_part,global placement,-0.787,-871.5,,,,12661,scan_en timed at the core period
part_run1,polar_part,placement,-0.574,-74.7,-0.007,,,12683,scan_en relaxed in the flow; RTL paths miss
part_run2,polar_part,global placement,-0.745,-132.6,,,,12262,macro blockages and routing layers; test pins relaxed
part_run2,polar_part,placement,-0.611,-111.4,0.001,0,,12301,RTL paths miss; overflow from a separate global route
top_run1,polar_top,placement,-0.467,-40.4,-0.393,,,197638,partition views from placed run 2; bus legs miss
part_run3,polar_part,global placement,0.000,0,,,,9482,pipelined RTL; list size 6; supply pins of repair buffers unconnected
part_run3,polar_part,placement,0.048,0,-0.003,0,,9493,worst slack +48 ps; SLVT 20.7%
part_run4,polar_part,global placement,0.000,0,,,,9440,legalised and supplies connected; CI checks pass
part_run4,polar_part,placement,0.033,0,-0.0005,0,,9451,worst slack +33 ps; SLVT 20.1%
top_run2,polar_top,placement,-0.387,-29.9,,,,,bus pins narrowed; legs still buffered from the wrong crossing
top_run3,polar_top,placement,0.047,0,-0.304,0,,161242,stages seeded before placement; top grid; partition run 4 views
part_run5,polar_part,placement,0.033,0,-0.0005,0,,9451,run 4 repeated from a clean build folder; same figures
top_run4,polar_top,placement,0.017,0,-0.298,0,,161931,top scan stitched in 16 chains
part_run6,polar_part,placement,0.033,0,-0.0005,0,,9451,make place-part in a clean clone of 0df817a (CI flow group passed there); same figures as run 4
part_route1,polar_part,clock tree,0.032,0,0.006,,,9685,BUFx12 tree; SRAM clocks 30 ps ahead of the mean flop; placement parasitics
part_route1,polar_part,global route,0.002,0,0.010,0,,9693,repair on global-route parasitics
part_route1,polar_part,detailed route,-0.009,-0.015,0.003,0,0,9693,extracted parasitics; 18 pins over the slew limit
part_route1,polar_part,sign-off,-0.009,-0.015,0.003,0,0,9693,SIGNOFF FAIL: structure slack electrical record
part_route1,polar_part,routed ECO,0.011,0,0.010,0,0,9700,repair on extracted parasitics; 251 nets rerouted; slack electrical routing clocks pass
part_signoff2,polar_part,sign-off,0.011,0,0.010,0,0,9700,SIGNOFF PASS on the routed ECO database (28 checks pass); figures in runs/signoff.csv
part_rebuild1,polar_part,routed ECO,0.011,0,0.010,0,,9700,make views-part rebuilt floorplan to views from the committed Tcl (file dates); same ECO slack
top_place5,polar_top,placement,-0.054,-0.130,-0.004,,,162471,re-synthesised top; routed partition views; chains ended on upper-row partitions miss scan_out
top_place6,polar_top,placement,0.000,0,-0.004,,,162477,chains end on top flops near the south edge
top_cts1,polar_top,clock tree,-0.695,-79.57,-0.091,,,163701,stock tree; 627 ps skew; 7373 hold buffers
top_cts2,polar_top,clock tree,-0.446,-48.55,-0.143,30017,,163440,partition gates hung after the tree; clk paths -0.037 (the rest scan_en against reg_clk in the flow only); overflow over partition 0 from logic in channel 1
top_route1,polar_top,global route,-0.546,-0.917,-0.460,0,,163528,channel blockages; partition clocks 60-240 ps late; hold repair stopped
top_route2,polar_top,clock tree,0.000,0.0,-0.005,,,163270,planned clock: trunk along the margins and 13 taps; 127 branches at 770-792 ps for a 781.7 ps target; 6042 hold buffers
top_route2,polar_top,detailed route,0.033,0.0,-0.018,0,0,163465,extracted; hold -0.011 at SS and -0.018 at FF left to the ECO; 2 h 20 min of detailed routing
top_route3,polar_top,clock tree,0.000,0.0,-0.005,,,163285,rebuilt from synthesis: scan budgets in the flow SDC only; leaf clusters 30 um / 10 sinks; 127 branches at 771-785 ps for 781.7 ps; 6133 hold buffers
top_route3b,polar_top,global route,-1.740,-47.5,,0,,,repeaters on 3383 nets over 80 um before global routing: 26 overflow rounds and detours; stopped
top_route3e,polar_top,global route,-0.003,-0.012,-0.028,0,,163655,route 2 recipe with hold margin 15 ps and slew repair after hold; 70 slew misses
top_route4a,polar_top,global route,-1.053,-46.8,,0,,,"repeater islands in the spine, 2,615 BUFx4; 248 other cells in island 0; 27 min and detours to no overflow (1,013,451 um); WNS before repair; stopped"
top_route4b,polar_top,global route,,,,9,,,"islands as exclusive regions; 9 gcells over at the first crossing's west edge after 50 rounds (868,827 um); stopped"
top_route4d,polar_top,global route,,,,34,,,"as 4b with an M2-M3 reserve of 0.2; 34 gcells over at the same edge (888,293 um); stopped"
top_route5,polar_top,clock tree,0.000,0.0,-0.004,,,163279,"route 3 recipe with the grid to the die edge, V6 at 78 nm cut pitch and 5 leaf copies; 6047 hold buffers"
top_route5,polar_top,global route,-0.079,-0.256,-0.023,0,,163656,"no overflow in 7 rounds (825,778 um); setup repair left -47 ps; stopped by the 50 ps gate"
top_route6,polar_top,global route,-0.020,-0.051,-0.023,0,,163656,"route 5 from its tree, constraints read on global-route parasitics; detailed routing started"
top_route6,polar_top,detailed route,0.021,0.0,-0.030,0,0,163656,"53 iterations in 2 h 47 min at 8 threads; 892 pins over the slew limit, hold at the passing bus input"
top_route6,polar_top,eco,,,,,,,"884 slew nets (674 buffers) and 434 hold endpoints (1,208 buffers); router stopped with DRT-1231 on an untouched flop's SE pin after 26 min; retry stopped"
top_route6,polar_top,sign-off,0.023,0.0,-0.032,,0,163656,"full sign-off run without the ECO: drc clean (pending row removed), IR 6.70%, 892 slew pins, hold at the bus input"
top_route7,polar_top,clock tree,0.008,0.0,-0.008,,,163257,"top RTL of commit 5750009 (97.08% of the top's flops gated); 6,649 hold buffers; 26 slew misses"
top_route7,polar_top,placement,,,,,,,"first tries with spine islands: a Tcl error in the floorplan, an insert_buffer crash without a buffer name, and a net with loads on both sides of an island buffered without end until the placement's check stopped it"
top_route7,polar_top,clock tree,0.024,0.0,-0.016,,,163422,"islands, finger grid, M7 every 5.4 um, 1,278 spine repeaters, 8,191 hold buffers, 10 leaf copies"
top_route7,polar_top,global route,-0.197,-0.200,0.002,0,,163718,"first run stopped with EST-0104 after masters were swapped; rerun: 32 extra rounds, 818,010 um, 22 slew pins; setup miss on the core-speed scan budget only, left out of the gate"
top_route7,polar_top,detailed route,-0.041,-0.067,-0.019,0,0,163718,"31 iterations in about 3 h at 8 threads, peak 37.5 GB; 512 slew pins listed"
top_route7,polar_top,sign-off,-0.025,-0.025,-0.021,,0,163718,"full sign-off run without the ECO: ir 1.24%/1.28% and clocks pass (rows removed), drc and lvs clean; 512 slew pins, hold on scan inputs and the collector's output skid"
top_route7,polar_top,gate level,,,,,,,"scripts/gatelevel.sh on route 7's final netlists: 16 steps pass; idle 6.38%, partial 24.15%, top's own flops gated 97.08%, SLVT 18.67%"
part_outline1,polar_part,placement,0.032,0,-0.0003,,,9486,54% outline (growth 1.01): core 133.92 um; ideal-clock hold before the tree
part_outline1,polar_part,clock tree,0.037,0,-0.0015,,,9717,after post-tree repair on placement parasitics
part_outline1,polar_part,global route,-0.0003,-0.0003,0.010,0,,9727,global-route parasitics
part_outline1,polar_part,detailed route,-0.010,-0.027,0.0035,0,0,9727,extracted; ECO round 1 router stopped with DRT-1231 in the same session (182 stuck faults on retry)
part_outline1,polar_part,routed ECO,0.0024,0,0.0097,0,0,9734,two ECO rounds routed in new sessions by scripts/eco_route.sh (round 1: -2.1 ps setup and -3.8 ps hold)
part_outline1,polar_part,sign-off,0.0024,0,0.0097,0,0,9734,"SIGNOFF PASS with the die-area goal (18,517.8 um2); commit ceda5f5; runs/part_outline1.rst"
top_cts_plan,polar_top,clock tree,0.037,0.0,0.010,,,,"route 7's placement with the shared trunk delay (TREE_ONLY, then the stage's repair): 6,379 hold buffers on 4,312 endpoints, against 8,299 on 5,142 with route 7's plan"
top_route8,polar_top,placement,,,-0.032,,,152859,"54% partition outline, die 616.68 x 325.08 um; 1,337 spine repeaters; 16 chains of 447 top flops (81 in chain 15)"
top_route8,polar_top,clock tree,0.067,0.0,-0.002,,,153681,"shared trunk delay, target 732.7 ps at SS; 6,450 hold buffers (scan 4,451); no slew pin over"
top_route8,polar_top,global route,0.045,0.0,0.013,0,,153977,"18 extra rounds, 786,471 um; 2,695 spine drivers sized (SDFHx4 stage-2 flops), 102 landing and 2,090 hold buffers; no slew pin over with a 20% margin"
top_route8,polar_top,detailed route,,,,0,55,153977,"12 threads: 55 faults after 8 passes in 1 h 18 min (route 7: 79 after 1 h 52 min at 8); killed by the kernel at 49 GB in the first stubborn-tiles pass; ROUTE_CORES back to 8"
top_route9,polar_top,global route,-0.074,-0.074,0.013,0,,153690,"route 8's flow on the partition's final views; 28 extra rounds, 788,408 um; the setup figure is scan_in[14] under the flow's core-speed scan budget, which sign-off does not apply; next endpoint met"
top_route9,polar_top,detailed route,0.061,0.0,-0.015,0,18,154020,"8 threads killed for memory in iteration 13 at 59 faults; 12 threads with -droute_end_iter 13 and swap: 18 faults (signal to VDD/VSS) in 2 h 8 min, 48 GB resident and about 26 GB in swap; flow SDC on extracted parasitics, 7 slew pins over (446 ps)"
top_route9,polar_top,ECO round 1,0.062,0.0,0.0096,0,7,154025,"47 nets cut on a pin at a cell line routed again first: no DRT-1231; 1 h 17 min on 12 threads, peak 40.7 GB; sign-off: setup +58.1 ps SS, hold +9.6 ps FF, 6 slew pins (498 ps); flat hold -1.8 ps at FF"
top_route9,polar_top,ECO round 2,0.062,0.0,0.0095,0,4,154042,"204 hold buffers with the partitions' arcs at early 0.90, slew repaired again on placement estimates; 1 h 24 min on 12 threads, peak 24.8 GB; sign-off: setup +54.4 ps SS, hold +9.5 ps FF, 4 slew pins (392 ps), 2 shorts; flat timing met in all nine sessions"
top_route9,polar_top,ECO round 3,0.062,0.0,0.0082,0,0,154043,"4 supply stacks removed ahead of the route, 2 path repeaters on the nets routed round partition 2, 14 nets routed again; 51 min on 12 threads, peak 20.9 GB; flow report: 2 slew pins (331 ps, INVx1 row-slice outputs)"
top_route9,polar_top,ECO round 4,0.061,0.0,0.0095,0,0,154043,"3 INVx1 sized up to INVx2, 10 hold buffers, 26 nets routed again; 46 min on 12 threads, peak 21.1 GB; no slew pin in the flow report; trim stage found nothing more"
top_route9,polar_top,sign-off,0.055,0.0,0.0095,0,0,154043,"signoff run --record on 5_trim's final top: SIGNOFF PASS, 29 checks; no slew pin over (300 ps worst at SS), routing and LVS clean, IR 1.31%/1.37%; flat timing met in all nine sessions (setup +2.4 ps SS, hold +8.9 ps FF)"
top_route9,polar_top,trim of round 2 (fallback),,,,,0,154042,"trim alone on 5_eco2 in a scratch build: routing and lvs passed (only their pending rows failed), ir and slack passed, electrical open on round 2's 4 slew pins; stopped before drc and record once round 4 had passed"
release_1.0,polar_part,release,0.002,0.0,0.0097,,0,18518,"commit 1fab8be, clean clone with the build folder kept: make -j3 signoff SIGNOFF PASS (29 checks), flat timing met in nine sessions; signoff run --release SIGNOFF PASS (29 checks)"
release_1.0,polar_top,release,0.055,0.0,0.0095,0,0,154043,"commit 1fab8be, clean clone with the build folder kept: make -j3 signoff SIGNOFF PASS (30 checks), flat timing met in nine sessions, 24 gate-level steps pass; signoff run --release SIGNOFF PASS (30 checks)"
rebuild_1.0,polar_part,placement,,,,,,9486,"commit 61adf2c, clean clone, empty build folder, make -j3 signoff at NUM_CORES 8; same as part_outline1"
rebuild_1.0,polar_part,global route,-0.0003,,,,,,"same as part_outline1"
rebuild_1.0,polar_part,detailed route,-0.010,,,,,,"same as part_outline1"
rebuild_1.0,polar_part,ECO round 1,-0.0021,,,,,,"DRT-1231 on the same SE pin as part_outline1, then routed in a new session"
rebuild_1.0,polar_part,sign-off,0.002371,,0.009723,,0,18518,"SIGNOFF PASS, 29 checks, record passed (area is the die); flat timing met in all nine sessions with the released figures"
rebuild_1.0,polar_top,global route,,,,0,,,"6,409 tree and 2,632 global-route hold buffers, 788,408 um, as route 9"
rebuild_1.0,polar_top,detailed route,0.061,,,,18,,"16,119 to 59 faults through iteration 12, 18 after the stubborn-tiles pass, as route 9; 2 h 51 min on 12 threads (route 9: 2 h 8 min), 47.8 GB resident and at least 13 GB in swap on a 47 GB machine with 40 GB of swap"
rebuild_1.0,polar_top,ECO round 1,,,,,,,"repair as route 9 (3 buffers on 7 slew nets, 67 hold buffers on 55 endpoints), 2,563 faults after iteration 0; stopped in this detailed route, since rounds 1 to 4 needed about 4.5 h more; trim, fill, top sign-off, flat timing and gate-level checks not run"
top_early1,polar_top,clock tree,0.0633,0.0,,,,,"strip-order chains as at commit 61adf2c, on the partition's placed abstract; 9,658 hold buffers inserted, 4,189 of 9,502 left on scan paths; shift 3,288 cycles"
top_early1,polar_top,clock tree,0.0647,0.0,,,,,"leaf-order chains (flow/top/scan_order.tcl), same placement; 5,792 inserted, 214 of 5,551 on scan paths, 3,606 at the partition boundary (abstract without latency); 16 chains of 2,316 or 2,317 flops"
top_early1,polar_top,global route,,,,,,,"leaf-order top with three-cut rail stacks: stopped in the 31st extra round against overflow after 24 minutes, before any congestion report; not located (the grid-only global routes of the placed tops had none)"
top_route10,polar_top,clock tree,0.0514,0.0,-0.0201,,,153459,"release 1.1 top on the final partition views (rebuilt from empty, setup +2.37 ps as released); leaf-order chains, three-cut rail stacks; 1,835 tree hold buffers, 184 on scan paths; shift 2,317 cycles"
top_route10,polar_top,global route,,,,,,,"stopped in extra round 29 after 70 minutes, rounds grown to about 8 minutes; overflow over the partitions from buffers legalised across them"
top_route10b,polar_top,clock tree,0.0686,0.0,-0.0040,,,153353,"chains from west to east and scan pins in sixteen pairs along the south edge; 1,749 tree hold buffers, 167 on scan paths; 6 scan links over 400 um against 17"
top_route10b,polar_top,global route,,,,,,,"stopped in an extra round against overflow; five-round diagnostic route: 29,124 overflowed edges, most over the partitions"
route9_replay,polar_top,global route,-0.0737,-0.0737,0.0133,0,,154020,"route 9's scripts (d00ac69) on route 10's netlist and the final views: overflow cleared in 28 extra rounds (16 min 28 s); setup miss is scan_in[14] under the flow's core-speed scan budget"
top_route11,polar_top,clock tree,0.0925,0.0,-0.0175,,,153452,"M7 open over the partitions for the global router, soft blockages on the spine islands; 1,729 tree hold buffers, 151 on scan paths"
top_route11,polar_top,global route,,,,1573,,,"five-round diagnostic route: 1,573 overflow (29,124 on route 10b); stage stopped in extra round 19 after 27 minutes"
top_route12,polar_top,clock tree,0.0933,0.0,0.0040,,,153488,"route 11 with corner buffers on 74 scan links (95 buffers); 2,190 tree hold buffers, 161 on scan paths; shift 2,317 cycles"
top_route12,polar_top,global route,0.0532,0.0,0.0146,0,,153711,"overflow cleared after 11 extra rounds (8 min 21 s), stage 22 min; 998 global-route hold buffers; no slew pin over"
top_route13,polar_top,clock tree,0.0925,0.0,-0.0175,,,,"tree stage on route 12's placement with every other cell locked while the corner buffers are legalised: 1,726 tree hold buffers, 239 partition class, 148 on scan paths"
top_route12,polar_top,detailed route,,,,,16,,"stopped in iteration 60 with 16 faults (iteration 3: 58, iteration 6: 28) after 4 h 15 min at 12 threads, peak 18.8 GB without swap; no database written"
part_outline2,polar_part,detailed route,-0.0049,,0.0035,0,0,9866,"RTL with the fail-flag repair (commit 126ce90), 51,115 synthesised cells; core rounded up to 135.00 um, die 137.16 um"
part_outline2,polar_part,routed ECO,0.0115,0,0.0098,0,0,9870,two ECO rounds
part_outline2,polar_part,sign-off,0.0115,0,0.0098,0,0,9870,"SIGNOFF FAIL: die 18,813 um2 over its goal of 18,600, mutants 25 of 30; runs/part_outline2.rst"
part_outline3,polar_part,placement,,,,,,9567,"core to the nearest 1.08 um step, 133.92 um (commit e62fcd0); die 18,517.8 um2"
part_outline3,polar_part,detailed route,-0.0039,,0.0022,0,0,9818,extracted
part_outline3,polar_part,routed ECO,0.0104,0,0.0100,0,0,9823,"two ECO rounds; round 1 stopped once on DRT-1231 and routed clean in its second try"
part_outline3,polar_part,sign-off,0.0104,0,0.0100,0,0,9823,"SIGNOFF OPEN, mutants only (25 of 30, runs/mutants_part.rst); flat timing passes in all nine sessions; runs/part_outline2.rst"
top_route14,polar_top,clock tree,0.0711,0.0,-0.0236,,,153565,"repaired RTL (commit 126ce90) on part_outline3's views; 1,936 tree hold buffers by class, 192 on scan paths; shift 2,317 cycles"
top_route14,polar_top,global route,0.0264,0.0,0.0145,0,,153812,"overflow cleared after 14 extra rounds, stage 22 min; 1,244 global-route hold buffers; 41 slew pins over; runs/top_route14.rst"
top_route14,polar_top,detailed route,,,,,6349,,"stopped in iteration 1 at 70% after about 50 min so the work could land (iteration 0: 17,787 faults in 24 min, peak 16.4 GB); no database"
top_route14,polar_top,detailed route,0.0509,0.0,-0.0135,,14,153812,"second try, -droute_end_iter 20 (commit ee1d384), 12 threads, 102.7 min, peak 18.8 GB; 14 M6 shorts of spine nets against u_part0 from iteration 13; 2 slew pins over; runs/top_route14.rst"
top_route14,polar_top,ECO round 1,0.0508,0.0,0.0099,,1,153813,"17 hold buffers, 1 slew buffer, 42 nets routed again; route 80.2 min, peak 19.2 GB; net13667 shorted against u_part4"
top_route14,polar_top,ECO round 2,0.0497,0.0,0.0103,,2,153832,"198 hold buffers, 19 slew buffers, 433 nets routed again; route 81.1 min, peak 19.3 GB; wire1406/A 393.8 ps over the slew limit"
top_route14,polar_top,sign-off,0.0500,0.0,0.0103,,2,200470,"round 2's top: SIGNOFF FAIL (routing 2 shorts, clocks 8 pins up to 61.6 ps at TT, electrical wire1406/A 394 ps); IR 1.30%/1.36% (estimate); 280.4 mW"
top_route14,polar_top,ECO round 3,0.0492,0.0,0.0088,,1,153832,"M7 blocked around the 2 shorts; route 94.5 min on 8 threads, peak 17.9 GB; spine_leg12780 clean, net13667 still shorted 0.32 um past its blockage"
top_route14,polar_top,sign-off,0.0502,0.0,0.0057,,1,200470,"round 3's final top: SIGNOFF FAIL (routing 1 short, clocks 8 pins up to 61.6 ps at TT, electrical wire1406/A 394 ps); IR 1.30%/1.36% (estimate); 280.4 mW; runs/signoff.csv"
top_route14,polar_top,flat timing,0.0104,,-0.0185,,,,"round 3's final top, nine sessions: hold -18.5 ps at SS in func, shift and mbist (tms into u_tap/state); the other six pass"
top_route14,polar_top,ECO round 4,0.0488,0.0,0.0094,,0,153833,"net13667 blocked along u_part4's whole east edge, 1 mid-wire repeater (net18928), frame_skid clock leaf moved 38.7 um towards its flops, 3 BUFx2 on tms; route 55.2 min on 12 threads, peak 19.4 GB; 0 faults after iteration 6"
top_route14,polar_top,sign-off,0.0493,0.0,0.0061,,0,200470,"round 4's final top: SIGNOFF OPEN, 28 passed, open: levels (the partition's mutant draw); clock pins worst 43.5 ps at TT, slew worst 303.4 ps; IR 1.30%/1.36% (estimate); 280.4 mW; runs/signoff.csv"
top_route14,polar_top,flat timing,0.0104,,0.0040,,,,"round 4's final top, nine sessions pass; hold at SS +11.7 ps (tms now clear)"
top_route14,polar_top,gate level,,,,,,,"scripts/gatelevel.sh on round 4's final netlists: all steps pass; idle 6.05%, partial 23.90%, top's own flops gated 97.06%, SLVT 18.86%"
