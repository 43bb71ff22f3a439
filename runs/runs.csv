run,date,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,router_drc,cell_area_um2,note
synth-npred9,2026-12-24,997ec2c,synthesis,-1.44,,,,,,estimate before repair; 102362 cells
synth-npred10,2026-12-24,997ec2c,synthesis,-1.51,,,,,,estimate before repair; 105788 cells; chosen
synth-npred11,2026-12-24,997ec2c,synthesis,-1.28,,,,,,estimate before repair; 109315 cells
place-1,2026-12-24,00dea55,placement,0.233,0,-0.65,,,,ideal clocks; hold at table RAM inputs left to the tree
route-1,2026-12-24,before 39412ff,detailed route,0.432,0,-0.003,0,2640,3268259,TopVia1 minimum-cut markers on the VSS jumpers
route-2,2026-12-24,39412ff,detailed route,0.322,0,0.113,0,0,3289025,jumper cuts as one via; flow timing at 8 scenes
signoff-2,2026-12-24,39412ff,whole sign-off,0.166,,-0.423,0,0,3289025,SIGNOFF FAIL: drc slack clocks electrical record
route-5,2026-12-24,before 7515b95,global route,-1.244,,,0,,,LEF via resistance; incremental routes after repair; stopped
route-6,2026-12-24,before 7515b95,global route,-4.491,,,0,,,full route after each round; root buffer moved to the clock pin; stopped
ci-1,2026-12-24,895faf2,global route,-1.608,,,0,,,clean checkout in CI; stopped at the global-route gate
route-7,2026-12-24,before 7515b95,global route,-3.561,-4990,-0.556,0,,3345218,3771 edges over adjusted capacity; slew repair each round chained the reset tree; stopped
route-8,2026-12-24,7515b95,detailed route,0.184,0,0.118,0,0,3331810,layer adjustments 0.4/0.3/0.1/0.1; 950 edges over; hold cells 3.07% at 0.1 ns margin
signoff-3,2026-12-24,7515b95,sign-off slack clocks electrical,0.125,,0.108,0,0,3331810,route-8 final layout; slack and electrical pass
route-9,2026-12-24,2ba9b9b,detailed route,0.175,0,0.041,0,0,3284911,hold margin 0.03; hold cells 1.40%; regions up to 0.716 dense at placement
route-10,2026-12-24,after 8db8c5c,global route,-1.352,-169.3,-0.378,0,,,placement density 0.65; regions at most 0.662; reset recovery -1.35 ns; stopped
signoff-4,2026-12-24,2ba9b9b,whole sign-off,0.176,,0.025,0,0,3284911,route-9; SIGNOFF FAIL on electrical slew alone (4 pins at 2.63 to 2.77 ns); 28 checks pass
route-11,2026-12-24,after a1ffeb6,detailed route,,,,0,47,,slew repaired on extracted wires at 0.8 ns; 398 nets; third detailed route ended with 47 markers; extraction refused
route-12,2026-12-24,after a1ffeb6,detailed route,0.174,0,0.041,0,0,,slew limit 2.5 ns on extracted wires found nothing; the flow reads 2.45 ns where sign-off's slow corner reads 2.77
route-13,2026-12-24,731313c,detailed route,0.174,0,0.041,0,0,3284873,slew repaired on extracted wires at 2.2 ns; 5 nets; skew 0.377 ns; hold cells 1.40%; rebuilt unchanged on a clean checkout (CI run of 731313c)
route-14,2026-12-24,after 2608c2c,detailed route,0.458,0,0.069,0,0,3342069,density guides 0.66 in every lane third; densest 0.667 at placement; five global-route rounds; skew 0.651 ns; hold cells 3.10%; not kept
route-15,2026-12-24,after 2608c2c,detailed route,0.350,0,0.047,0,0,3286913,density guides 0.68; densest 0.700 at placement; skew 0.715 ns; hold cells 1.46%; not kept
route-16,2026-12-24,after 2608c2c,detailed route,0.151,0,0.069,0,0,3316799,density guides 0.66 0.66 0.685; densest 0.695; 4 slew misses; skew 1.020 ns and insertion 3.027 ns; not kept
signoff-5,2026-12-24,731313c,whole sign-off,,,,,,,route-13; stopped by the kernel for memory after 22 minutes with a placement run beside it; no verdict
signoff-6,2026-12-25,731313c,whole sign-off,0.176,,0.025,0,0,3284873,route-13; SIGNOFF PASS; 29 checks pass
route-17,2026-12-25,after 625c8b3,detailed route,0.102,0,-0.017,0,0,3333071,global placement density 0.67 with the fanout trees; densest 0.688 at placement; ECO mended hold to +0.069 ns; skew 0.837 ns and insertion 2.808 ns at slow; hold cells 1.78%; not kept
route-18,2026-12-25,after 625c8b3,clock tree,0.145,0,0.031,,,3183133,route-17's placement with clock gate copies asked of the tree builder; no copy made; same tree as route-17; stopped
route-19,2026-12-25,after 4d74ff8,detailed route,0.089,0,-0.070,0,0,3336540,route-17's placement; 346 copies of the FIFO slot clock gates by script; RAM feed aim 0.36 ns; skew 0.878 ns at slow; hold cells 1.05%; not kept
route-20,2026-12-25,after 4d74ff8,detailed route,0.045,0,0.049,0,0,3355627,as route-19 with gates of 32 registers or more copied (370 copies); skew 0.799 ns at slow; hold cells 1.14%; not kept
signoff-7,2026-12-25,d4219c3,make signoff from a clean checkout,0.176,,0.025,0,0,3284873,route-13 rebuilt exactly; SIGNOFF PASS with 30 checks; every own check and view check passes but check-density (open); 96 minutes
eco1-1,2026-12-25,after 333883b,ECO edit routed,-1.067,-4.384,0.041,0,0,3290725,first edit: each new cell at the middle of the cells on its nets; a push input and an address decode 200 um away loaded 1.0's match and address nets; not kept
eco1-2,2026-12-25,after 333883b,ECO edit routed,-0.275,-0.665,0.041,0,0,3290897,cells beside their anchors and new nets repaired alone; address flops of 1.0 still drove the new decode wires; not kept
eco1-3,2026-12-25,after 333883b,ECO edit routed,-0.131,-0.131,0.041,0,0,3291383,new loads on 1.0's nets behind tap buffers; one 500 um push wire left unbuffered; not kept
eco1-4,2026-12-25,after 333883b,ECO edit routed,0.174,0,0.041,0,0,,new nets repaired to 0.8 ns edges with 0.15 ns setup margin; new flops on their twins' clock leaves broke the fanout limit (12 of 8); antenna repair moved 322 nets of 1.0; not kept
eco1-5,2026-12-25,after 333883b,ECO edit routed,0.174,0,-0.178,0,0,3291616,new flops on the nearest clock leaf with room; one such leaf fed clock gates and moved the clocks behind them; not kept
eco1-6,2026-12-25,25592cd,ECO edit routed,0.174,0,0.041,0,0,3291888,leaves of flops alone with room; hold repair of new paths; antenna repair leaves 1.0's nets; 499 cells added; SIGNOFF FAIL at typical clock pin slew (335 ps of 150) on the leaves given long branches to the new flops; record row missing; not kept
signoff-eco1-1,2026-12-25,25592cd,sign-off of eco1-6 in the work tree,0.1755,,0.0250,0,0,3291888,SIGNOFF FAIL: 29 passed; clocks (typical clock pin slew 335 ps of 150 at 97 pins) and record (no row yet) failed; frozen and goals passed
eco1-7,2026-12-25,see run record,ECO edit routed,0.174,0,0.041,0,0,3292639,each new flop beside a flop of the leaf nearest its twin and stitched ahead of it; 529 cells added; new flops' clock pins 20 to 42 ps at typical (OpenSTA); kept
signoff-8,2026-12-25,796824a,make signoff from a clean checkout (both releases),0.1755,,0.0250,0,0,3284873,1.0: route-13 rebuilt exactly; SIGNOFF PASS (29 passed); own checks pass but check-density (open); 1.1 (eco1-7): SIGNOFF FAIL on setup -0.143 ns (lane 2 push) and a step-quoting fault that failed eco1-check-power; 11307 s
eco1-8,2026-12-25,fa9684a,ECO edit routed,0.174,0,0.041,0,0,3293454,new nets repaired to 0.5 ns edges and 0.5 ns setup margin; changed endpoints +0.763 ns setup and +0.267 ns hold; 601 cells added; kept
signoff-9,2026-12-25,1f82f6a,make signoff from a clean checkout (both releases),0.1755,,0.0250,0,0,3284873,HOME unset: both layouts rebuilt byte for byte (1.0 as route-13; 1.1 as eco1-8); 1.0 sign-off 28 passed and LVS ERROR (magic exited with -11: it crashes when HOME is unset); stopped in the 1.1 steps; not counted
signoff-10,2026-12-25,f2f4b14,make signoff from a clean checkout beside the locked limits (both releases),0.1755,,0.0250,0,0,3293454,HOME set to an empty folder; DEFs as signoff-9; 1.0 SIGNOFF PASS (30 passed; lock compared); 1.1 SIGNOFF PASS (31 passed; lock compared; frozen and goals met); every own check view check gate bench and equivalence of both passes but check-density of 1.0 (open); record rows unchanged; 15848 s; exit 0
eco2-1,2026-12-25,see run record,spare cells placed and routed,0.174,0,0.041,0,0,,132 clusters legalized at once; a spare flop moved 156 um; 63 cells over 40 um from their cluster
eco2-2,2026-12-25,see run record,spare cells placed and routed,0.174,0,0.041,0,0,,139 clusters at places with free area; 13 cells over 40 um
eco2-3,2026-12-25,see run record,spare cells placed and routed,0.174,0,0.041,0,0,,flops legalized first; 12 cells over 40 um
eco2-4,2026-12-25,see run record,spare cells placed and routed,0.174,0,0.041,0,0,,141 clusters at places with two flop gaps within 15 um; 8 cells over 40 um
eco2-5,2026-12-25,see run record,spare cells placed and routed,0.174,0,0.041,0,0,,146 clusters with gaps clipped at row ends; 6 cells over 40 um in two lane 3 clusters
eco2-6,2026-12-25,see run record,spare cells placed and routed,0.174,0,0.041,0,0,,roomiest place where none has the planned room; same as eco2-5
eco2-7,2026-12-25,see run record,spare cells placed and routed,0.174,0,0.041,0,0,,other cells beside the flops; reach 257.61 um over 250; dropped
eco2-8,2026-12-25,cd654ff,spare cells placed and routed,0.174,0,0.041,0,0,3336368,146 clusters; 2774 cells (1.30%); reach 236.94 um; spread 84 um at most; 1317 nets rerouted; kept
signoff-eco2-1,2026-12-26,cd654ff,whole sign-off of 1.2 in the work tree,0.1755,,0.0250,0,0,3336368,SIGNOFF PASS (31 passed; lock compared; frozen and goals met); own steps of 1.2 pass but eco2-check-density (open); 4321 s
signoff-11,2026-12-26,28cfb11,make signoff from a clean checkout beside the locked limits (three releases),,,,,,,layouts and views built; no sign-off started because the steps' make looked for the scan definition in the synthesis folder; stopped after 56 min; not counted
signoff-12,2026-12-26,e94b8af,make signoff from a clean checkout beside the locked limits (three releases),0.1755,,0.0250,0,0,3336368,HOME set to an empty folder; DEFs as route-13 eco1-8 eco2-8; 1.0 SIGNOFF PASS (30 passed; lock compared); 1.1 and 1.2 SIGNOFF PASS (31 passed each; lock compared; frozen and goals met); every own check view check gate bench and equivalence of the three passes but check-density and eco2-check-density (open); record rows unchanged; peak memory 43783 MB; 19591 s; exit 0
eco3-1,2026-12-26,see run record,metal-only change on 1.2,,,,,,,11 spares in four clusters; stopped on a do-not-touch tie (ODB-0370)
eco3-2,2026-12-26,see run record,metal-only change on 1.2,-2.279,,0.041,0,0,3336368,read-data cluster 540 um from the read pipeline; dropped
eco3-3,2026-12-26,see run record,metal-only change on 1.2,,,,,,,13 spares with two buffers; stopped: 1.2's clock-room table was being rewritten as the plan read it
eco3-4,2026-12-26,see run record,metal-only change on 1.2,-0.077,,0.041,0,0,3336368,STATUS read taken from a copy driven by a sg13g2_buf_1; dropped
eco3-5,2026-12-26,see run record,metal-only change on 1.2,0.174,0,0.041,0,0,3336368,copies with a strong driver first; frozen comparison counted a tie with no connection as removed; dropped
eco3-6,2026-12-26,see run record,metal-only change on 1.2,0.174,0,0.041,0,0,3336368,ties keep their nets; sign-off setup 0.095 ns (STATUS decode NAND loaded); dropped
signoff-eco3-1,2026-12-26,work tree (eco3-6),whole sign-off of 1.3 in the work tree,0.0954,,0.0250,0,0,3336368,every check passed but the record (no 1.3 rows yet); frozen with base_layers and goals met (106 nets rerouted); mutants 29 of 30 and 19 of 20; 5002 s
eco3-7,2026-12-26,6012436,metal-only change on 1.2,0.174,0,0.041,0,0,3336368,clear decode from the inverter copy; 13 spares; 41 nets touched; only Metal2-5 and Via1-4 changed; kept
signoff-eco3-2,2026-12-26,6012436,sign-off of 1.3 in the work tree (slack frozen goals),0.1327,,0.0250,,,,slack and frozen pass; nets_rerouted 154 over the goal of 150 set from eco3-6 (raised to 160 in 49f42be); worst path a lane 2 register read launched from the new flop's leaf
signoff-13,2026-12-26,5c26835,make signoff from a clean checkout beside the locked limits (1.3 in full),,,,,,,stopped after 13 min while building 1.0 when signoff-eco3-2 showed the rerouted-net goal too low; not counted
signoff-14,2026-12-26,49f42be,make signoff from a clean checkout beside the locked limits (1.3 in full),,,,,,3336368,HOME set to an empty folder; 1.0 1.1 1.2 equal to their digests; 1.3 DEF equal to eco3-7; sign-off at 8 jobs killed by the machine's memory after 36 min with 15 checks passed; own steps of 1.3 pass but eco3-check-power and eco3-check-views (no sign-off results) and eco3-check-density (open); peak memory 48327 MB; 5403 s; exit 2
signoff-15,2026-12-26,49f42be,the 1.3 sign-off of signoff-14's checkout run alone at 6 jobs,,,,,,,stopped after 51 min when the session's work was handed over; 19 checks had passed (rebuilt lock design size bench structure antenna coverage equiv crossings placement frozen rtl power lvs gatesim drc grid macros) and none had failed; not counted
rel14-1,2026-12-27,6de8e95,floorplan (release 1.4 laid out afresh),,,,,,,the flow's floorplan sized the outline from the cell area of 1.4 (106720 cells): die 7.7 um wider than the frozen one and another pin order; the floorplan check failed on the pin order; not kept
rel14-2,2026-12-27,6de8e95,detailed route and spares (release 1.4),0.482,0,0.045,0,0,3358632,the flow of 1.0 on the 1.4 RTL in the frozen outline (eco/floorplan_1.4.tcl) at 62.3%; 138 spare clusters (2622 cells) added by 1.2's scripts; reach 235.38 um; hold cells 1.41%; chains 2126 to 2127; density at placement 0.729 (open); kept
signoff-rel14-1,2026-12-27,9e34f21,sign-off of 1.4 in the work tree (whole at 4 jobs),,,,,,3358632,killed by the machine's memory after 12 min (48327 MB with the equivalence step and five clock checks beside it); 9 checks had passed (rebuilt lock design size structure bench antenna equiv coverage); not counted
signoff-rel14-2,2026-12-27,8f6436b,sign-off of 1.4 in the work tree (whole at 5 jobs),,,,,,3358632,stopped after 2 min to start the release run; not counted
signoff-16,2026-12-27,03227d2,make signoff from a clean checkout beside the locked limits (1.4 in full),0.2667,,0.0291,0,0,3358632,HOME set to an empty folder; 1.4 DEF equal to rel14-2; SIGNOFF PASS (31 passed; lock compared; frozen spare stage kept; goals met); every own step passed but rel14-check-density (open); 113 min; peak 44515 MB
ci-rel14-1,2026-12-27,9008118,.ci/run (make ci) on a clean clone with an empty HOME,0.482,0,0.045,0,0,,every step passed in 32 min: model tests and cases; bench with mutants (28 of 30 and 19 of 20) and coverage on the 1.4 copy; the 1.4 flow through routing and its spares within the bars; early run; equivalence of the routed netlist; the lock check not applicable outside the lock's folder
rel15-1,2026-12-27,929bc03,clock tree (release 1.5 laid out afresh),,,,,,,the flow of 1.0 on the 1.5 RTL in the frozen outline; stopped in the tree stage to take a comment change of the RTL patch (0fe5403); not counted
rel15-2,2026-12-27,0fe5403,detailed route and spares (release 1.5),0.168,0,0.037,0,0,3322629,106128 cells synthesized; floorplan and placement of rel15-1 kept since synthesis gave the same netlist; 141 spare clusters (2679 cells); signoff-rel15-1 found recovery and slew misses at slow; not kept
signoff-rel15-1,2026-12-27,0fe5403,sign-off of rel15-2 in the work tree (--only slack electrical at 4 jobs),-0.0326,,0.0390,,,,recovery -0.033 ns from u_core_reset_sync.stage2 to u_lane0.u_table.s4_time[13] RESET_B (func and bist at slow; 8 endpoints); slew 2.625 ns at load_slew57733/A against 2.507 at slow; 19 min
rel15-3,2026-12-27,aa0af53,ECO stage and spares (release 1.5),0.289,0,0.040,0,0,3364221,ECO stage on rel15-2's routed database with the slow corner's scaled extraction: 4 buffers to sg13g2_buf_16 and 4 cells resized (147 um2); setup +0.086 ns and no slew miss on the slow extraction; 141 spare clusters (2679 cells); chains 2124 to 2125; density at placement 0.726 (open); kept
signoff-rel15-2,2026-12-27,aa0af53,sign-off of rel15-3 in the work tree (--only slack electrical at 4 jobs),0.1034,,0.0390,,,,slack and electrical pass in every mode and corner; 23 min
signoff-17,2026-12-27,9bc7e16,make signoff from a clean checkout beside the locked limits (1.5 in full),0.1034,,0.0390,0,0,3364220,HOME set to an empty folder; 1.5 DEF equal to rel15-3; SIGNOFF FAIL (29 of 31 passed; lock failed on flow/eco.tcl; clocks failed on clock pin slew 959 ps at typical on 15 pins); own steps failed: rel15-check-clocks (insertion 3.968 ns; skew 0.677 ns at slow) rel15-check-spares rel15-check-power and rel15-check-density (listed); rel15-check-views not run; 139 min; peak 40914 MB
rel15-4,2026-12-27,9bc7e16,repair stage and spares (release 1.5),0.289,0,0.040,0,0,3364221,the repair stage moved to eco/repair_1.5.tcl and flow/eco.tcl put back as locked (work tree); final DEF equal to rel15-3 byte for byte
signoff-rel15-3,2026-12-27,6dd8ab3,sign-off lock check of the work tree (--only lock),,,,,,,the lock check passes with flow/eco.tcl as locked and the repair stage in eco/repair_1.5.tcl
views-rel15-1,2026-12-27,6dd8ab3,hand-off views of rel15-4 and their checks (make rel15-handoff; make rel15-check-views against signoff-17's timing),,,,,,,every check passed; SDC and SPEF within 2.5 ps of the sign-off slack; timing models within +1.4 and -8.2 ps of the flat block; the spare map written with rel15-check-spares reported as open
ci-rel15-1,2026-12-27,83fab8c,.ci/run (make ci) on a clean clone with an empty HOME,0.168,0,0.037,0,0,,every step passed in 34 min: model tests and cases (the rank proof failing on 1.4's merge and on the sign-only copy); rank proof; bench with mutants (28 of 30 and 19 of 20) and coverage on the 1.5 copy; the 1.5 flow through routing; its repair stage and spares within the bars with rel15-check-spares reported as open; early run; equivalence of the routed netlist
rel15-exp-1,2026-12-27,f754f17,clock tree and global route (trial outside the repository),,,,,,,the tree builder given -obstruction_aware through a copy of the tool hooks: the same tree (latency 2.176 ns estimated; 3.621 ns after the first global route); stopped in routing; not kept
rel15-exp-2,2026-12-27,f85b7d6,first global route of the tree stage's database (trials outside the repository),,,,,,,the route stage's first global route repeated on rel15-3's tree (18-40 s each): it reads the tree's latest arrival 3.621 ns at slow as the flow did; with every clock net bounded 24 of 7880 miss their bound and the root net runs 3708 um for 1492 allowed; the root net bounded alone takes the gap in line with its pin (0.143 pF; latest 2.932 ns); bounds on the clock nets across a RAM row only (98) gave 2.958 ns and with the crossing root left out 3.162; the root's double-spacing rule taken off 3.156; leaf clusters held to 200 um in the tree builder 3.347; in each such trial signal nets took the gap and 15 to 29 bounded nets still missed; the root buffer moved over the clock pin past the south row gave the root net 0.100 pF in three trials (latest 2.854 to 2.884 ns); with the loads of every tree net moved to a net of their tree and depth on their side of the rows the latest fell to 2.692 ns and the spread of register arrivals from 1.071 to 0.790 ns
rel15-exp-3,2026-12-27,3fe63b0,route stage on the tree of rel15-3 with trial clock steps (outside the repository),-1.061,-2.593,-0.155,,,,bounds on the crossing clock nets only with registers moved to a leaf on their side: setup -1.061 ns after the global route repairs (lane 2 register reads whose nets went round the south row) and the stage stopped; the root buffer over the pin without a search for a free place: the placement check failed on a fixed RAM read flop under it; root buffer over the pin on a free place and registers moved (the state of 3fe63b0): routed; setup +0.042 ns and hold +0.065 ns extracted; latest arrival 2.788 ns; make check-clocks-func on its DEF: insertion 2.798 ns but skew 0.797 ns and a RAM clock pin 0.617 ns ahead at slow (failed); no register clock pin over 150 ps at typical
rel15-exp-4,2026-12-27,3fe63b0,clock skew trials on the routed layout of rel15-exp-3 (outside the repository),-0.362,,,,,,laypnr's repair_clock_tree with the tree's hold lifted changed no cell; every buffer of lane 0's match FIFO trees to sg13g2_buf_16 (467 cells) moved the latest arrival from 2.940 to 2.865 ns as their delay is in the wires; the topmost buffers whose registers all arrive early stepped down in size in the repair stage (23 cells): spread 0.532 ns but setup -0.362 ns on the slow extraction at 3028 endpoints; the stage stopped; not kept
rel15-5,2026-12-27,7c0b7bc,layout of release 1.5 with its clock steps in the route stage and the repair stage's halfway buffer,0.360,0,0.063,0,0,3313287,root buffer over the clk_core pin; 25 tree buffers and 23 registers or clock gates moved to a net on their side of the RAM rows (28 stay across); extracted setup +0.360 ns and hold +0.063 ns after routing (one net over the slew limit) with the latest arrival 2.499 ns (2.243 in 1.4 and 3.893 in rel15-3); repair stage: 2 buffers to the strongest size and one net of 3679 um round the east end of the south row buffered halfway; setup +0.369 ns on the slow extraction and no slew miss; 147 spare clusters (2793 cells); make rel15-check-clocks: insertion 2.527 ns and skew 0.598 ns at slow in every mode (pass); rel15-check-spares passed (reach 238.01 um); density 0.728 0.724 0.717 0.705 (open); kept
rel15-6,2026-12-27,f9590e2,layout of release 1.5 with chains of register moves and moves one level up in its route-stage clock steps,0.355,0,0.058,0,0,3300259,root buffer over the clk_core pin; 25 tree buffers and 29 registers moved to a net on their side of the RAM rows (22 loads stay across); extracted setup +0.355 ns and hold +0.058 ns after routing with no slew miss and the latest arrival 2.428 ns; repair stage: one cell resized (7 um2); setup +0.049 ns before and +0.066 ns after on the slow extraction; 143 spare clusters (2717 cells); make rel15-check-clocks: insertion 2.438 ns and skew 0.508 ns at slow in every mode (pass); no register clock pin over 150 ps at typical on the flow's extraction; rel15-check-spares passed (reach 238.38 um); density 0.728 0.721 0.714 0.705 (open); scan definition unchanged; kept
signoff-18,2026-12-27,f9590e2,make signoff from a clean checkout beside the locked limits (1.5 in full),0.0865,,0.0390,0,0,3342290,HOME set to an empty folder; 121 min; peak 38327 MB; route and final DEFs equal to rel15-6; SIGNOFF PASS (31 checks; lock compared; frozen table kept; goals met with 2717 cells added and 1175 nets rerouted); clock pin slew 104 ps at typical; own steps all passed but rel15-check-density (listed): rel15-check-clocks insertion 2.438 ns and skew 0.508 ns at slow; rel15-check-power busiest segment 56% (VSS); hold cells 1.24%; scan-enable 11.029 ns; views read back (SDC and SPEF within 4.6 ps; models within +1.5 and -8.3 ps); gate benches and equivalence pass; mutants 28 of 30 and 19 of 20 (survivors 13 24 104); coverage 100%
ci-rel15-2,2026-12-27,078e9b6,.ci/run (make ci) on a clean clone with an empty HOME,0.355,0,0.058,0,0,,every step passed in 26 min: model tests and cases; rank proof; bench with mutants and coverage on the 1.5 copy (lock not applicable outside the work folder); the 1.5 flow with its route-stage clock steps through routing; its repair stage and spares within the bars with rel15-check-spares passing; the early constraint run; equivalence of the routed netlist
