run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synthesis_trial,2026-12-25,a9ac49c,naiad_sw,synthesis,-325,-214629,-6,,,12836.7,83477,OpenSTA func with ideal clocks; Poly1305 and engine loops late; uncommitted RTL edits
synthesis_trial,2026-12-25,a9ac49c,naiad_qpe,synthesis,-118,-118,30,,,12340.1,4677,OpenSTA func with ideal clocks and a trial view of the partition; clamps kept
cores_loops,2026-12-25,1097477,naiad_sw,synthesis,-310,,,,,13380.7,90045,OpenSTA with ideal clocks and no uncertainty; loops mended; latest path now in packet control; partition synthesis relaxed
cores_loops_pkt_aside,2026-12-25,1097477,naiad_sw,synthesis,-100,,,,,13330.6,89825,OpenSTA with ideal clocks and no uncertainty; experiment with a false path on packet control registers; Poly1305 resolve and multiples now latest
place_partition,2026-12-25,d165b1b,naiad_sw,detailed placement,-362.3,-104208.3,10.4,0.099,,14814,103210,SS setup and FF hold by estimated wires with ideal clocks; packet number recovery in packet control latest; floorplan check and CI checks pass
place_top,2026-12-25,d165b1b,naiad_qpe,detailed placement,-141.6,-233.4,-3.3,0.099,,1168,10848,partition by its placed abstract and timing views; context SRAM read into the partition latest; VDD_AO grid of the east strip fails check_power_grid
timing_margins,2026-12-25,9437641,naiad_sw,synthesis,-472.6,-243551,-7,,,13288.8,89515,OpenSTA func at SS with 5% derate and ideal clocks; synthesis margins set; committed Poly1305 misses far and the clock is relaxed
timing_margins_poly_rework,2026-12-25,9437641,naiad_sw,synthesis,92.0,0,-7,,,13627.0,91834,as above with the uncommitted Poly1305 rework; estimate met; m_axis_tready fan-out latest
timing_margins,2026-12-25,9437641,naiad_qpe,synthesis,,,,,,12336.6,4689,synthesis estimate misses by 34 ps at clk_core with the margins; APB port paths latest; not timed in OpenSTA
top_grid,2026-12-25,d165b1b,naiad_qpe,detailed placement,-141.6,-233.4,-3.3,,,1168,10848,supply ring 1.2 um off the core; east strip VDD_AO joined; CI checks and floorplan check pass
top_context_read,2026-12-25,6039a6c,naiad_qpe,detailed placement,-64.9,-1189.9,-3.8,,,1225,11329,before: context read nets buffered by repair; latest read path -64.9 ps
top_context_read,2026-12-25,6039a6c,naiad_qpe,detailed placement,-10.6,-10.6,-2.1,,,919,8239,after: read nets unbuffered and south context pins ordered; latest read path +623.9 ps; latest path m_axis_tready into the counters
place_top,2026-12-25,81dbc5a,naiad_qpe,detailed placement,-657.9,-105773.3,-3.7,,,936,8305,clamp enable register placed in the east strip; ingress clamp path crosses the die; latest read path +579.3 ps
place_top_sequencer_band,2026-12-25,81dbc5a,naiad_qpe,detailed placement,-1099.8,-54443.5,-2.0,,,933,8416,trial dropped: sequencer kept beside the partition; egress clamp enable and counters cross the die
cts_partition,2026-12-25,81dbc5a,naiad_sw,detailed placement,-11.4,-25.1,4.9,,,14857,101158,ideal clock; SS setup and FF hold
cts_partition,2026-12-25,81dbc5a,naiad_sw,clock tree,29.2,0.0,10.0,,,15067,102370,latency 331.7 to 348.4 ps and skew 16.7 ps at the registers; gates at the root; SRAM clocks on a register leaf
cts_partition,2026-12-25,81dbc5a,naiad_sw,global route,18.0,0.0,10.0,55,,15176,103601,overflow in gcell edges (32 left after repair) where the engines meet; detailed route not started
cts_partition_density,2026-12-25,81dbc5a,naiad_sw,global route,28.5,0.0,10.3,134,,15239,103545,trial dropped: placement density 0.58; overflow 77 edges after repair
cts_partition_engine_squares,2026-12-25,81dbc5a,naiad_sw,global route,25.0,0.0,10.1,910,,15412,106861,trial dropped: each engine in its own square of a 2 x 2 block; overflow 588 edges after repair
place_top_east_strip,2026-12-25,41bf01a,naiad_qpe,detailed placement,25.9,0,-2.4,,,932,8302,SS setup and FF hold by estimated wires with ideal clocks; clamp-enable copy and counter stage in the east strip; latest path in the context store's write-back registers
place_top_east_strip,2026-12-25,41bf01a,naiad_sw,detailed placement,-38.6,-226.7,3.2,,,14892,101626,same run; partition placed from a clean checkout
route_partition_padding,2026-12-25,81dbc5a,naiad_sw,global route,31.6,0.0,10.3,28,,15244,104198,trial: engine cells padded by one site a side; overflow still in the gcell columns of the M5 straps
route_partition_reserve,2026-12-25,12eb3f8,naiad_sw,global route,38.6,0.0,11.4,1,,15220,104206,engines padded and the horizontal layers' reserve at 15%
route_partition,2026-12-25,12eb3f8,naiad_sw,detailed route,,,,2,331,15220,104206,before: 314 M4 faults at the pins of the mirrored buffer SRAM; detailed route did not close
route_partition,2026-12-25,12eb3f8,naiad_sw,final,36.3,0.0,7.9,2,0,15240,103907,after: mirrored buffer SRAM moved 4 nm to the M5 tracks; extracted per corner; constraints without derates
eco_partition,2026-12-25,12eb3f8,naiad_sw,final,-25.9,-729.0,-17.1,,0,15240,103907,before: routed database under the derated constraints of e5b273b
eco_partition,2026-12-25,12eb3f8,naiad_sw,eco,8.8,0.0,9.9,,0,15552,107790,after: 435 cells resized and 3883 hold buffers; 9063 nets routed again
cts_top,2026-12-25,12eb3f8,naiad_qpe,clock tree,-788.5,-39607.6,-38.6,,,1145,10474,before: egress registers lost their placement group in the scan swap and stood in the west; clk_core skew 424.1 ps
cts_top,2026-12-25,12eb3f8,naiad_qpe,clock tree,-1337.4,-71177.9,-154.2,,,1164,10486,after: egress registers in the east strip; clock to the strip unbuffered (866.6 ps slew); global route stops on 786 block pins off track
route_both_levels,2026-12-25,13e388c,naiad_qpe,global route,,,,,,,,first try on the earlier floorplan: 534 pins of the two turned context SRAMs without an access point; global route did not start
route_both_levels,2026-12-25,13e388c,naiad_sw,clock tree,5.4,0.0,10.0,,,15397,106610,partition 155.25 x 156.33 um at 62.6% start; SS setup and FF hold by estimated wires
route_both_levels,2026-12-25,13e388c,naiad_sw,global route,14.2,0.0,10.2,4,,15577,108567,4 gcell edges over the adjusted capacity with free tracks
route_both_levels,2026-12-25,13e388c,naiad_sw,final,22.1,0.0,7.7,,0,15577,108567,extracted per corner
route_both_levels,2026-12-25,13e388c,naiad_sw,eco,22.0,0.0,10.5,,0,15673,109751,3011 nets routed again; views written one corner a session
route_both_levels,2026-12-25,13e388c,naiad_qpe,clock tree,11.4,0.0,-68.3,,,1100,10247,strip clocked round the partition; gate enable register midway; hold repaired at global route
route_both_levels,2026-12-25,13e388c,naiad_qpe,global route,52.1,0.0,10.4,44,,1584,15030,3 to 44 gcell edges over the adjusted capacity in the repair rounds with free tracks
route_both_levels,2026-12-25,13e388c,naiad_qpe,final,35.1,0.0,6.1,,0,1584,15030,extracted per corner
route_both_levels,2026-12-25,13e388c,naiad_qpe,eco,44.1,0.0,10.1,,0,1619,15470,1147 nets routed again
signoff_first_pass,2026-12-26,32644a2,naiad_sw,sign-off,29.95,,10.35,,0,15586,106759,whole run; failed equiv rtl structure (configuration) ir 1.48%; audits out of time
signoff_first_pass,2026-12-26,32644a2,naiad_qpe,sign-off,40.4,,15.6,,0,1543,13005,whole run; 27 passed; failed ir 1.95% on VDD_SW and levels
ir_partition_macro_straps,2026-12-26,32644a2,naiad_sw,eco,20.9,0.0,12.7,,0,15644,108748,trial copy: M5 at 1.08 um over the buffer SRAMs; partition drop 1.19%
signoff_second_pass,2026-12-26,a0c2754,naiad_sw,clock tree,3.1,0.0,10.0,,,15354,105984,stronger partition grid: M5 over the buffer SRAMs and M7 at 5.4 um
signoff_second_pass,2026-12-26,a0c2754,naiad_sw,global route,17.2,0.0,10.1,8,,15602,108414,8 gcell edges over the adjusted capacity with free tracks
signoff_second_pass,2026-12-26,a0c2754,naiad_sw,eco,22.2,0.0,10.5,,0,15643,108931,1600 nets routed again
signoff_second_pass,2026-12-26,a0c2754,naiad_qpe,clock tree,14.1,0.0,-62.6,,,1097,10183,hold repaired at global route
signoff_second_pass,2026-12-26,a0c2754,naiad_qpe,global route,67.8,0.0,10.4,3,,1594,15006,3 gcell edges over the adjusted capacity with free tracks
signoff_second_pass,2026-12-26,a0c2754,naiad_qpe,eco,64.7,0.0,7.6,,0,1639,15558,east strip tapped again at the routed arrivals on its own branch; 1249 nets routed again
signoff_second_pass,2026-12-26,a0c2754,naiad_sw,sign-off,32.6,,9.6,,0,15556,105939,all checks but the constraint audit passed; drop 0.641%
signoff_second_pass,2026-12-26,a0c2754,naiad_qpe,sign-off,93.3,,16.4,,0,1569,13158,27 passed; port skew of the east strip at TT and FF; levels on the partition's partial report
handoff_views,2026-12-26,43b0298,naiad_qpe,hand-off,,,,,,,,views of the signoff_second_pass layout; nine models within 4.5 ps of flat timing at every port but the resets (up to +585.6 ps and not judged); LEF equal to the final DEF; 27 files of 733 MB
mutants_idle_clocks,2026-12-26,f5863c8,naiad_sw,mutants,,,,,,,,lock design bench and mutants with four jobs in 665 s; 28 of 30 and 19 of 20 caught as before; survivors 0 9 and 110 stay because the idle clock check is not built into sign-off's bench
mutants_idle_clocks,2026-12-26,f5863c8,naiad_qpe,mutants,,,,,,,,lock design bench and mutants with four jobs in 574 s; 29 of 30 and 19 of 20 caught as before; survivors 13 and 103 not reached by the idle clock check
partition_sram_clocks,2026-12-26,f36ad71,naiad_sw,eco,10.9,0,11.6,,0,15517,108215,flow timing after the ECO; SRAM clock pins on own BUFx12f branches with 42.1 to 43.2 ps of slew at TT (own session)
strip_clock_two_corners,2026-12-26,f36ad71,naiad_qpe,eco,43.3,0,9.9,,0,1580,14830,flow timing after the ECO in the clean checkout; strip registers +4.7 +23.5 +33.6 ps from the port registers' mean at SS TT FF (own sessions; +32.9 +45.2 +51.9 before)
context_pins_south_band,2026-12-26,f36ad71,naiad_qpe,eco,43.3,0,9.9,,0,1580,14830,read nets of ctx6 and ctx7 107.3 um on average (151.0 before); worst setup slack through their pins 706.6 ps at SS
signoff_release,2026-12-26,f36ad71,naiad_sw,sign-off,23.7,,11.5,,0,15430,105223,make signoff in a clean checkout; SIGNOFF PASS with 27 checks in 7350 s; drop 0.687%; clock slew 32.9 ps; port skew 18.3 ps
signoff_release,2026-12-26,f36ad71,naiad_qpe,sign-off,60.5,,21.8,,0,1510,12430,make signoff in a clean checkout (views of 8ce5ed2); SIGNOFF PASS with 30 checks in 2466 s; port skew 34.4 ps; every own script passed
release_1_0,2026-12-26,43754e9,naiad_qpe,release,60.5,,21.8,,0,1510,12430,signoff run --release on the clean checkout's layout; SIGNOFF PASS with 31 checks; record compared 19 of 19
release_1_0,2026-12-26,43754e9,naiad_sw,release,23.7,,11.5,,0,15430,105223,signoff run --release on the clean checkout's layout; SIGNOFF PASS with 28 checks in 6215 s; record compared 19 of 19
area_analysis,2026-12-26,bb6b445,naiad_sw,synthesis,,,,,,13536.2,90240,release 1.0 RTL counted by unit; storage with polarity inverters and hold multiplexers is most of the excess; prototypes decided the release 1.1 plan
plan_review_1_1,2026-12-26,b8145f3,naiad_sw,review,,,,,,,,review of the release 1.1 storage plan; four high faults (deadlock of the mask request and others) fixed in the plan before RTL; design review rows S1 to S10
strip_clock_channel,2026-12-26,c670c7f,naiad_sw,eco,32.7,0.0,10.8,,0,15633,108488,partition 155.25 x 153.09 um at 64.0% start below the north channel; 5 gcell edges over the adjusted capacity with free tracks at global route
strip_clock_channel,2026-12-26,c670c7f,naiad_qpe,clock tree,34.4,0.0,-19.9,,,1106,10328,east strip's branch buffered by the tree through the north channel (BUFx24 at 227.9 160.9 um); hold repaired at global route
strip_clock_channel,2026-12-26,c670c7f,naiad_qpe,global route,100.8,0.0,10.2,6,,1562,14484,6 gcell edges over the adjusted capacity with free tracks
strip_clock_channel,2026-12-26,c670c7f,naiad_qpe,eco,109.5,0.0,10.8,,0,1594,14916,no tap search on the routed top; 1009 nets routed again
strip_clock_channel,2026-12-26,c670c7f,naiad_qpe,sign-off,130.7,,20.1,,,,,slack and clocks only (chk_strip); port skew 21.9 13.1 9.7 ps at SS TT FF; strip registers -6.7 -4.2 -3.3 ps from the port registers' mean (own sessions; +14.2 +31.2 +40.1 on release 1.0)
strip_clock_channel,2026-12-26,c670c7f,naiad_sw,sign-off,42.5,,10.6,,,,,slack only (chk_strip_sw); 36 items passed
area_recovery,2026-12-26,7e5f36c,naiad_sw,synthesis,-32,,,,,10116.4,63384,release 1.1 RTL freeze; Booth Poly1305; two-slot keystream store; three-stage context queue; smaller egress; bench 26.26 Gb/s; latency 71; estimate misses 32 ps at the egress output multiplexer
area_layout_first,2026-12-26,e701515,naiad_sw,route,7.0,0,9.5,46,603,12204,83188,release 1.1 RTL on the smaller outline; detailed routing stopped with 603 M4 faults at the packet buffer SRAM pins (upright edge 4 nm from an M5 track); WNS and hold at the clock tree stage
area_layout_second,2026-12-26,72d3b9e,naiad_sw,eco,13.5,0.0,10.3,4,0,11826,81047,SRAMs moved midway between M5 tracks; routed clean; constant tuser bits 7:6 failed sign-off structure until allowed
area_layout_second,2026-12-26,4dc6b59,naiad_qpe,eco,75.2,0.0,10.6,8,0,1630,15086,supply sources written again from the new bumps; routed clean; sign-off port_buffers failed at clk_core and pclk
area_layout_third,2026-12-26,ccc4b84,naiad_qpe,eco,84.0,0.0,10.0,4,0,1634,15100,clock ports buffered after the tree; routed clean; die 315.90 x 157.95 um
strip_clock_channel,2026-12-26,0f59213,naiad_qpe,sign-off,,,,,,,,release 1.1 layout (area_layout_third): strip within 3.6 ps of the port mean at SS TT FF; port skew 6.8 4.2 3.9 ps (q_qpe3 clocks and parasitics only)
signoff_record_1_1,2026-12-26,0f59213,naiad_sw,sign-off,29.9,,9.8,,0,11754,78585,make signoff --record in a clean checkout; SIGNOFF PASS with 28 checks in 4717 s; power 41.48 mW; drop 0.539%
signoff_record_1_1,2026-12-26,0f59213,naiad_qpe,sign-off,98.2,,18.1,,0,1572,12977,SIGNOFF FAIL on crossings and constrained (constant tuser 7:6); views check failed on the same bits; fixed in f216109 and checked on this layout (fix_qpe); block 44.38 mW; own scripts passed
top_fix,2026-12-26,f216109,naiad_qpe,sign-off,98.2,,18.1,,0,1572,12977,whole top run on the record layout after the tuser fix; SIGNOFF FAIL on sdc (shift output delay of the constant bits; taken back and listed pending) and on levels and record (build folder given by -D)
bench_tuser,2026-12-26,62291f1,naiad_qpe,sign-off,,,,,,,,locked bench on the registered tuser bits 7:6: 16 of 16; 26.26 Gb/s; 71 cycles; partition 63953 cells at synthesis
tuser_layout_first,2026-12-26,62291f1,naiad_sw,route,,,,12,30,,,outline 316.44 x 158.22 um from the new netlists; 30 M4 faults at the packet buffer SRAM pins (3 nm from an M3 track; core straps in the pin channel); final report stopped (RCX-0577)
tuser_layout_second,2026-12-26,62291f1,naiad_sw,route,,,,,70,,,SRAM grid halo widened to the rows' halo; straps out of the pin channel; 70 M4 faults at the same pins (the halo change of 55320ac alone; uncommitted then)
tuser_layout_third,2026-12-26,55320ac,naiad_sw,eco,24.1,0.0,10.1,12,0,11877,81739,SRAM pair shifted 52 nm (24 nm past an M5 track; 15 nm past an M3 track); routed clean; quick sign-off q_sw4 passed structure electrical slack routing (+37.2 / +9.7 ps)
tuser_layout_third,2026-12-26,55320ac,naiad_qpe,eco,35.8,0.0,9.9,9,0,1604,15052,supply sources written again; routed clean; quick sign-off q_qpe4 passed all but the pending row's own check (+53.3 / +20.0 ps); views: PASS
signoff_record_1_1b,2026-12-26,67bb9b3,naiad_sw,sign-off,37.2,,9.7,,0,11805,79272,make signoff --record in a clean checkout; SIGNOFF PASS with 28 checks in 5619 s; power 41.41 mW; drop 0.523%
signoff_record_1_1b,2026-12-26,67bb9b3,naiad_qpe,sign-off,53.3,,20.0,,0,1542,12922,SIGNOFF PASS with 30 checks in 2176 s; block 44.19 mW; die 316.44 x 158.22 um; views and every own script passed; record written
release_1_1,2026-12-27,68242da,naiad_sw,sign-off,37.2,,9.7,,0,11805,79272,make release in a clean checkout: make signoff SIGNOFF PASS with 29 checks (record compared) in 5949 s; release run SIGNOFF PASS with 29 checks in 5728 s; power 41.41 mW
release_1_1,2026-12-27,68242da,naiad_qpe,sign-off,53.3,,20.0,,0,1542,12922,make signoff SIGNOFF PASS with 31 checks (record and views compared) in 2265 s; release run SIGNOFF PASS with 31 checks in 1954 s; block 44.19 mW; every own script passed; release 1.1
functional_eco_1_2,2026-12-27,ce30a71,naiad_sw,eco,24.1,0.0,4.6,,0,11880,81754,functional ECO of release 1.2 on release 1.1's final database; 15 cells and 4 hold buffers added and 4 ties removed; sign-off +37.0 / +2.8 ps; frozen fails on the removed ties and on 10 ECO nets' old wires on M5 to M7
functional_eco_1_2,2026-12-27,ce30a71,naiad_qpe,eco,35.7,0.0,10.0,,0,1604,15054,functional ECO of release 1.2; 10 cells added and 8 removed; sign-off +53.0 / +19.5 ps; frozen fails on the removed cells only; 44 nets rerouted against a bound of 30
functional_eco_1_2b,2026-12-27,bc6755f,naiad_sw,eco,24.1,0.0,7.6,,0,11880,81756,functional ECO with a hold margin of 10 ps at the changed endpoints; 21 cells added (two more hold buffers) and 4 ties removed; frozen and goals pass
functional_eco_1_2b,2026-12-27,bc6755f,naiad_qpe,eco,35.7,0.0,10.0,,0,1604,15054,functional ECO timed with the partition's new views; 10 cells added and 8 removed; frozen passes; 44 nets rerouted against the first bound of 30
signoff_record_1_2,2026-12-27,bc6755f,naiad_sw,sign-off,37.0,,6.3,,0,11808,79289,naiad_sw_eco: SIGNOFF PASS with 29 checks in 5414 s (--record); frozen 12 of 12; cells added 21 removed 4 rerouted nets 75; power 41.42 mW; clock slew 58.0 ps at front_phase; floorplan check fails on HB hold buffers in chain 8
signoff_record_1_2,2026-12-27,c6ecbe1,naiad_qpe,sign-off,53.0,,19.5,,0,1542,12924,naiad_qpe_eco: SIGNOFF PASS with 31 checks in 1830 s (--record); frozen 16 of 16; cells added 10 removed 8 rerouted nets 44; block 44.20 mW; flat +34.4 / +6.2 ps
functional_eco_1_2c,2026-12-27,8bde582,naiad_sw,eco,24.1,0.0,6.8,,0,11880,81756,repair keeps to the flow's barred cells: six BUFx2 hold buffers; floorplan check and scan shift pass; sign-off --only: frozen equiv lvs slack drc routing power ir pass with hold +5.2 ps; flat +34.4 / +5.1 ps
functional_eco_1_2c,2026-12-27,8bde582,naiad_qpe,eco,35.7,0.0,10.0,,0,1604,15054,top unchanged in figures; sign-off --only: frozen equiv routing slack clocks and the ECO goals pass (+53.0 / +19.5 ps, 44 nets of at most 90)
signoff_record_1_2c,2026-12-27,cd1f4fb,naiad_sw,sign-off,37.0,,5.2,,0,11808,79289,naiad_sw_eco: SIGNOFF PASS with 29 checks in 5475 s (--record) on the databases of functional_eco_1_2c; frozen 12 of 12; cells added 21 removed 4 rerouted nets 75; power 41.42 mW; clock slew 58.0 ps at front_phase; every own script passed (flat +34.4 / +5.1 ps)
signoff_record_1_2c,2026-12-27,cd1f4fb,naiad_qpe,sign-off,53.0,,19.5,,0,1542,12924,naiad_qpe_eco: SIGNOFF PASS with 31 checks in 2136 s (--record); frozen 16 of 16; goals 10 of 10; figures equal to signoff_record_1_2; hand-off views rebuilt equal to views/eco
release_1_2,2026-12-27,3251ed5,naiad_sw,release,37.0,,5.2,,0,11808,79289,make release in a clean checkout: naiad_sw_eco SIGNOFF PASS with 30 checks in 5300 s with the release bars and the record compared; release 1.1's and the ECO's final DEFs byte for byte those of the main checkout
release_1_2,2026-12-27,3251ed5,naiad_qpe,release,53.0,,19.5,,0,1542,12924,make release: naiad_qpe_eco SIGNOFF PASS with 32 checks in 2105 s with the release bars; views rebuilt equal; every own script passed; whole target 9289 s
spares_layout_1_3a,2026-12-27,33757c5,naiad_sw,timing ECO,36.6,0,10.5,,,11858,80363,release 1.2's RTL with the spare stage: 30 groups; own floorplan check passed on the final DEF; structure failed on a stale allowance; LEF differed from release 1.2's (pins moved)
spares_layout_1_3a,2026-12-27,33757c5,naiad_qpe,timing ECO,33.7,0,9.6,,,1580,14617,22 groups with the lattice kept only where cells stood; top LEF differed from release 1.2's in 874 lines
spares_layout_1_3b,2026-12-27,aaf2bb9,naiad_qpe,timing ECO,52.0,0,10.1,,,1617,14920,lattice and coverage over points along the rows too: 32 groups; partition unchanged from run a
spares_layout_1_3c,2026-12-27,1c0c8a6,naiad_sw,timing ECO,53.0,0,11.4,,,11961,81416,release 1.2's pins fixed from flow/pins: partition abstract byte for byte release 1.2's; 31 groups; own floorplan check passed
spares_layout_1_3c,2026-12-27,1c0c8a6,naiad_qpe,timing ECO,66.9,0,9.6,,,1603,14708,32 groups; hand-off LEF byte for byte release 1.2's; own floorplan check passed
release_1_2_rebuild,2026-12-27,a1dc8b0,both,final,,,,,,,,make release-1.2-layout from commit 3251ed5 in build/releases/1.2: release 1.1's and release 1.2's final DEFs of both levels byte for byte as released; make release-1.2-function: main's sources are release 1.2's
signoff_record_1_3,2026-12-27,8f43bfd,naiad_sw,sign-off,66.1,,11.3,,0,11889,78949,naiad_sw: SIGNOFF PASS with 28 checks in 4654 s (--record) on the databases of spares_layout_1_3c; clock slew 27.3 ps; power 42.61 mW; 31 spare groups
signoff_record_1_3,2026-12-27,8f43bfd,naiad_qpe,sign-off,69.8,,19.5,,0,1541,12578,naiad_qpe: SIGNOFF PASS with 30 checks in 1809 s (--record); views rebuilt equal, LEF byte for byte release 1.2's; every own script passed (flat +46.2 / +11.3 ps, idle 5.9%, IR sum 2.024%); 32 spare groups
release_1_3,2026-12-27,5ec3c0b,naiad_sw,release,66.1,,11.3,,0,11889,78949,make release in a clean checkout: naiad_sw SIGNOFF PASS with 29 checks in 5012 s with the release bars and the record compared (19 of 19); final DEF byte for byte that of spares_layout_1_3c
release_1_3,2026-12-27,5ec3c0b,naiad_qpe,release,69.8,,19.5,,0,1541,12578,make release: naiad_qpe SIGNOFF PASS with 31 checks in 1888 s with the release bars (record 20 of 20); views rebuilt equal; every own script passed; whole target 7965 s
mend_layout_1,2026-12-28,a815dfe,naiad_sw,final,18.7,0,10.3,,,11959,82559,make top-eco of the mended RTL from synthesis; flow report of the final database
mend_layout_1,2026-12-28,a815dfe,naiad_qpe,final,89.0,0,9.9,,,1659,15159,make top-eco; the top's LEF byte for byte as committed and its SS and FF models written again
signoff_record_mends,2026-12-28,165cbdb,naiad_sw,sign-off,29.9,,10.1,,0,11887,80092,naiad_sw: SIGNOFF PASS with 28 checks in 3651 s (--record) on the databases of mend_layout_1; coverage 100% / 99.61% without the engine exclusion; power 41.88 mW; 31 spare groups
signoff_record_mends,2026-12-28,165cbdb,naiad_qpe,sign-off,108.7,,18.1,,0,1597,13029,naiad_qpe: SIGNOFF PASS with 30 checks in 1234 s (--record); views rebuilt equal; every own script passed (flat +29.8 / +10.1 ps, idle 5.6%, IR sum 2.095%); 32 spare groups
tput_layout_1,2026-12-28,30faa0a,naiad_sw,final,25.8,0,10.2,,,11986,81858,make top-eco of the message generator mend from synthesis; flow report of the final database
tput_layout_1,2026-12-28,30faa0a,naiad_qpe,final,64.0,0,10.0,,,,15004,make top-eco; the top's LEF byte for byte as committed and its SS and FF models written again; sign-off then failed one partition output's slew (321.3 ps against 320)
tput_layout_1b,2026-12-28,83b3eff,naiad_qpe,final,64.0,0,10.0,,,1628,15006,the top from its ECO stage with the new boundary slew repair: writeback_number[25] and [9] buffered
signoff_record_tput,2026-12-28,981e56f,naiad_sw,sign-off,35.3,,10.0,,0,11914,79391,naiad_sw: SIGNOFF PASS with 28 checks in 2992 s (--record) on the databases of tput_layout_1; bench_gbps 25.535 (sustained run) and workload 27.137; power 43.63 mW; 30 spare groups
signoff_record_tput,2026-12-28,981e56f,naiad_qpe,sign-off,69.1,,19.8,,0,1566,12876,naiad_qpe: SIGNOFF PASS with 30 checks in 1292 s (--record) on tput_layout_1b; views rebuilt equal; every own script passed (flat +35.3 / +10.0 ps, idle 5.7%, IR sum 2.164%); worst slew 301.0 ps; 32 spare groups
signoff_record_midreset,2026-12-28,a8d7abd,naiad_sw,sign-off,35.3,,10.0,,0,11914,79391,naiad_sw: SIGNOFF PASS with 28 checks in 2919 s (--record) with the midreset run joined to resets and resetedge; layouts rebuilt by make top-eco on an empty build folder equal to tput_layout_1; runs/signoff.csv unchanged
signoff_record_midreset,2026-12-28,a8d7abd,naiad_qpe,sign-off,69.1,,19.8,,0,1566,12876,naiad_qpe: SIGNOFF PASS with 30 checks in 1079 s (--record) on the layout of tput_layout_1b rebuilt; views rebuilt equal; every own script passed (flat +35.3 / +10.0 ps, idle 5.7%, IR sum 2.164%); midreset passes on both final netlists
