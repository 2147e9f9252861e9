run,rtl,flow,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_1,88cbe6f,7cf1978,synthesis,+0.35,,,,,4575816,138317 cells by the synthesis estimate; 17896 flip-flops; slack is the estimate at the slow corner
place_1,88cbe6f,83820ed,placement,+0.434,0.00,,,,2764531,chains stitched in bands across the strip; clk_core -0.053 ns before placement repair; utilization 68.9%
place_2,7c7831e,9c75056,placement,+0.098,0.00,,,,,chains ordered by column; utilization 63.3%; 21.2 um between chain neighbours
synth_2,b58bcd5,624f7c3,synthesis,+0.34,,,,,4578634,138697 cells by the synthesis estimate; 17875 flip-flops
place_3,b58bcd5,624f7c3,placement,+0.498,0.00,,4587,,2390958,middle row packed round the drift macro; clk_core -0.462 ns before placement repair
place_4,b58bcd5,04d304e,placement,+0.391,0.00,,1,,2385522,equal gaps in every row; clk_core +0.175 ns before placement repair; early sign-off PARTIAL with lock sdc constrained exceptions passing
synth_3,8d998e6,a63c952,synthesis,+0.36,,,,,4571413,137973 netlist cells of which 5509 buffers and 13149 inverters; 17875 flip-flops; proved equivalent to the RTL
place_5,8d998e6,a63c952,placement,+0.503,0.00,,10,,2389193,clk_core +0.326 ns before placement repair; floorplan check 14 of 14; early sign-off PARTIAL with lock sdc constrained exceptions passing; crossings 11 of 11
signoff_1,8d998e6,0f8dab4,sign-off,+0.415,0.00,+0.036,0,0,2475284,whole sign-off run FAIL on structure alone (res_tdata[5:2] constant); now allowed with a reason
grt_1,8d998e6,07b34c1,global route,+0.623,0.00,+0.100,282,,2472702,adjustments 0.65/0.5/0.15 and no density cap in the middle-row gaps; overflow at the macro corners beside DRIFT; slacks estimated on global routes
grt_2,8d998e6,07b34c1,global route,,,,2,,,40% density cap in the gaps beside DRIFT; adjustments 0.4/0.3/0.15
cts_1,8d998e6,07b34c1,detailed route,,,,0,0,2472702,clock nets on Metal2 to Metal5; insertion 3.240 ns extracted (over 3.0); SRAMs 0.096 to 0.363 ns ahead; GDS stream failed for want of the SRAM GDS
cts_2,8d998e6,07b34c1,detailed route,,,,0,0,,clock nets on Metal4 and Metal5; insertion 2.192 ns; SRAM lead 0.28 gave 0.256 to 0.430 ns
cts_3,8d998e6,07b34c1,detailed route,,,,0,0,2471356,SRAM lead 0.20 gave 0.135 to 0.252 ns; hold buffers 1.71%
cts_4,8d998e6,0f8dab4,detailed route,+0.415,0.00,+0.036,0,0,2475252,SRAM lead 0.25 gave 0.139 to 0.321 ns; insertion 2.473 ns; skew 0.479 ns; hold buffers 1.68%; slack and electrical sign-off checks passed
cts_5,8d998e6,8691387,detailed route,+0.208,0.00,-0.023,0,0,2477206,scan outputs gated by the stitch; SRAM lead 0.25 gave 0.064 to 0.265 ns; hold missed at an SRAM input at the slow corner before the ECO and +0.117 ns after
cts_6,8d998e6,8691387,detailed route,+0.212,0.00,+0.107,0,0,2466611,SRAM lead 0.30 gave 0.153 to 0.398 ns; all sinks within 0.596 ns; registers +0.198 ns late
cts_7,8d998e6,8691387,detailed route,+0.550,0.00,+0.062,0,0,2474134,SRAM lead 0.27 gave 0.221 to 0.348 ns; registers -0.071 to +0.142 ns; insertion 2.457 ns; hold buffers 1.51%; ECO added 374 hold buffers
signoff_2,8d998e6,fa123b5,sign-off,+0.550,0.00,+0.062,0,0,,whole sign-off run OPEN with structure (res_tdata[5:2]) pending alone; structure passes once the bits are allowed
cts_8,8d998e6,9dad3df,detailed route,+0.376,0.00,+0.093,0,0,2470707,SRAM clock leads trimmed at their leaf buffers: 0.206 to 0.288 ns; registers -0.090 to +0.104 ns; insertion 2.421 ns; hold buffers 1.62%; slack from the ECO stage log
xt_1,8d998e6,6651c7d,ECO,+0.376,0.00,+0.108,,0,2477511,extended-temperature ECO of cts_8 (hold uncertainty 60 ps; transitions 0.7 ns and 0.5 ns on clocks); 471 cells added and 56 resized (0.327%); none moved; 2 nets over 0.7 ns before and none after; hold cells 1.76%; area of standard cells without fill; slack from the ECO stage log
signoff_3,8d998e6,29e0dcf,sign-off,+0.293,0.00,+0.069,0,0,2474076,whole run of make signoff in a clean clone: SIGNOFF PASS; own checks and views check passed; 27 of 30 and 20 of 20 mutants
signoff_xt_1,8d998e6,e2c502e,sign-off,+0.293,0.00,+0.074,0,0,2477511,whole run of the revision with --record: every check passed but rebuilt (the committed pin order named the base in its first line; fixed); frozen 471 added 56 resized 0 moved; DRC 0; LVS clean
release_1,8d998e6,971b989,sign-off,+0.293,0.00,+0.069,0,0,2474076,"release 1.0: make signoff with the release bars in a clean clone; SIGNOFF PASS for bandaisan_mtr and for bandaisan_mtr_xt (setup +0.293 ns, hold +0.074 ns, 471 added, 56 resized, 0 moved); every own check passed; 6440 s"
release_try_1,8d998e6,9c0e062,sign-off,,,,,,,make signoff with --release --record: refused at once (a release cannot record); the revision's figures were then recorded in a run of their own
release_try_2,8d998e6,264c890,sign-off,,,,,,,make signoff with both revisions in one parallel make: the stock flow's routing steps ran out of order and the run stopped after 236 s; make now builds both layouts first
r11_1,f5aa3dd,371fcb5,detailed route,+0.547,0.00,+0.103,,,2385243,readout at five cycles a tone; tie cells shared after global placement; test inputs over the shift period in layout; slack from the ECO stage log; derotator +0.641 and +0.649 ns; die 7817615 um2
r11_2,0c6e647,4b3c62f,detailed route,,,,,,,SRAM tie pins shared as well: detailed route stopped near 100 violations after six passes on tie nets of eight SRAM pins; run stopped
r11_3,0c6e647,09cd882,detailed route,+0.651,0.00,+0.101,,,2384521,derotator operands per product: derotator +0.872 and +0.734 ns; worst path an accumulator SRAM read; slack from the ECO stage log; die 7848167 um2
r11_4,846556b,f5375b6,detailed route,+0.551,0.00,+0.081,3,0,2361055,divider at three steps a stage and FIFO of 11; tie cells left to repair; slack from the ECO stage log; die 7811573 um2; hold cells 1.31%
quick_4,846556b,f5375b6,sign-off,+0.513,0.00,+0.069,,,2361100,sign-off --only slack electrical placement on r11_4: all passed; worst setup a divider stage; derotator +0.615 ns
xt_2,846556b,f5375b6,ECO,+0.551,0.00,+0.099,,0,2364258,extended-temperature ECO of r11_4 with the hold margin of 0.05 ns: 435 added and 72 resized (0.329% of 154156); none moved; hold cells 1.47%
r11_5,ea88a5f,6ba7912,detailed route,+0.555,0.00,+0.090,,0,2359382,release 1.1 layout: reset synchronizers kept as modules; SRAM clock leads trimmed again in the ECO stage: 34 of 36 pins in 0.2 to 0.3 ns and one leaf at 0.179 ns; slack from the ECO stage log; die 7804859 um2
record_try_1,ea88a5f,aa28aa1,sign-off,+0.555,0.00,+0.090,,0,2359464,make signoff --record in a clean clone: base ECO stage buffered 9 input ports; electrical port_buffers failed on scan_in[0] in both revisions (the stage skipped flops); views agreed with the block's timing with no allowance; clock own check failed on the SRAM lead (0.179 ns); stopped before drc and lvs; slack from the ECO stage log; CI passed at this commit in 1733 s
quick_7,ea88a5f,8bb165b,sign-off,+0.538,0.00,+0.079,,,2359473,sign-off --only electrical slack placement on the layout with 10 input ports buffered: all passed; placed cells 153769
record_try_2,ea88a5f,d1cb100,sign-off,+0.538,0.00,+0.079,,0,2359473,make signoff --record in a clean clone (named record_1_1 in the message of 6018543): base FAIL on drc (NBL.b at the abutment of an accumulator and a correction SRAM) with the area goal open; revision FAIL on the same drc item and 30 passed; clock own check failed on the SRAM lead in both; CI passed at this commit in 1682 s; 5654 s
quick_8,ea88a5f,6018543,sign-off,+0.447,0.00,+0.060,,,2354222,sign-off --only electrical slack placement with macros of two kinds 4.8 um apart: all passed; placed cells 153455; ECO stage buffered 12 input ports
record_1_1,ea88a5f,8b21197,sign-off,+0.447,0.00,+0.060,,0,2354222,make signoff --record in a clean clone (5243 s): base FAIL on rebuilt (committed pin order of the earlier layout) with the area goal open and 28 passed; revision FAIL on the same item with 30 passed; DRC and LVS clean in both; revision 329 added and 55 resized (0.250%); hold cells 1.48% and 1.59%; 9 of 36 SRAM clock pins under 0.2 ns
release_1_1,ea88a5f,3df2ba9,sign-off,+0.447,0.00,+0.060,,0,2354222,make signoff --release in a clean clone (4777 s): revision SIGNOFF PASS with 32 passed and record 19 of 19; base SIGNOFF FAIL on the area goal alone with 30 passed and record 17 of 17; views-check 48 of 48 in both; clock own check failed in both on the SRAM lead; base DEF identical to record_1_1's
quick_9,ea88a5f,bed0f7d,sign-off,+0.428,0.00,+0.036,,,2355710,build r11_6: tree stage keeps no second SRAM clock buffer under 0.25 ns and the routed trim resizes SRAM-only feeders; revision's hold margin 0.07 ns (not committed); sign-off --only slack electrical clocks passed in both; revision +0.063 ns hold; 1049 added and 152 resized on 153479; ECO stage and own checks still extracted with the platform's via resistances
quick_10,ea88a5f,bed0f7d,sign-off,+0.424,0.00,+0.045,,,2358168,build r11_7: as r11_6 with a hold margin of 0.07 ns in both ECO stages (not committed); passed in both; revision +0.069 ns hold; 731 added and 103 resized on 153818; make check-clock with that extraction: 36 of 36 SRAM pins in 0.205 to 0.276 ns and registers -0.111 to +0.145 ns
quick_11,ea88a5f,6751b28,sign-off,+0.535,0.00,+0.092,,,2361699,build r11_8: ECO stages and own checks extract with the technology LEF's vias; hold margin 0.05 ns; passed in both; revision setup +0.535 ns and hold +0.093 ns; 381 added and 110 resized on 154270; ECO stage reads at most 0.029 ns (base) and 0.010 ns (revision) above sign-off near the worst hold end; make check-clock: registers -0.138 to +0.174 ns with 48 beyond 0.15 ns and SRAM pins 0.185 to 0.303 ns with 2 outside
record_1_1b,ea88a5f,6751b28,sign-off,+0.535,0.00,+0.092,,0,2361699,make signoff --record in a clean clone (5816 s): base OPEN on the area goal alone with 29 passed; revision SIGNOFF PASS with 31 passed; views-check 48 of 48 in both; DRC and LVS clean; revision 381 added and 110 resized (0.318% of 154270); hold cells 1.55%; clock own check failed in both: 48 registers beyond 0.15 ns and 2 of 36 SRAM pins outside 0.2 to 0.3 ns
ci_13,ea88a5f,b21fb5e,CI,,,,,,,.ci/run in a clean clone with an empty home folder: passed in 2039 s beside the release run of the same layout
release_1_1b,ea88a5f,b21fb5e,sign-off,+0.535,0.00,+0.092,,0,2361699,make signoff --release in a clean clone (6671 s beside a CI run): revision SIGNOFF PASS with 32 passed and record 19 of 19; base SIGNOFF FAIL on the area goal alone with 30 passed and record 17 of 17; views-check 48 of 48 in both; clock own check failed in both; final DEFs identical to record_1_1b
synth_cg,ea88a5f,b21fb5e,synthesis,,,,,,,synthesis with inferred clock gates (the scan clock gate) measured and not kept: 602 gates before 2928 register bits; area estimate 37240 um2 below the flow's synthesis; under a third of the gap to the area aim (runs/area_recovery.rst)
eco_try_registers,ea88a5f,6751b28,ECO,,,,,,,ECO stage on r11_8's routed layout with a register clock leaf resize (not kept): 42 leaves tried and 36 resized; four lane gate leaves from +0.155-0.178 to +0.091-0.119 ns but four lane 0 leaves only from +0.190-0.214 to +0.183-0.206 ns (runs/clock_tree.rst)
eco_try_second_trim,ea88a5f,6751b28,ECO,,,-0.034,,,,ECO stage on r11_8's routed layout with a second SRAM clock trim after routing (not kept): the second reroute of the feeders' nets took one leaf to 0.065 ns and hold to -0.034 ns in the stage's timing (runs/clock_tree.rst)
cts_move,ea88a5f,4ed9bb1,ECO,+0.487,,+0.079,,,,tree cells whose paths turned back across the middle macro row moved to their driver's side (not kept): 7 moved; routed registers -0.290 to +0.201 ns about their mean with 830 beyond 0.15 ns; slacks are the ECO stage's (runs/clock_tree.rst)
r11_9,ea88a5f,8df49f5,ECO,+0.536,,+0.090,,,2361779,6 tree cells given a twin on their driver's side of the middle macro row; routed registers -0.163 to +0.132 ns with 2 beyond 0.15 ns; SRAM clock pins 0.212 to 0.291 ns ahead; slacks are the ECO stage's (runs/clock_tree.rst)
cts_deep,ea88a5f,8df49f5,ECO,+0.289,,+0.102,,,,flow of 8df49f5 with CLOCK_ROW_DEPTH=6 (not kept): 20 twins and 24 delay cells; the loads of ten of 40 trimmed cells 0.2 to 0.6 ns late on the estimate; slacks are the ECO stage's (runs/clock_tree.rst)
r11_10,ea88a5f,dac1906,ECO,+0.943,,+0.110,,,2355683,register branch trim in the ECO stage (2 branches to sg13g2_buf_8); routed registers -0.130 to +0.133 ns and SRAM clock pins 0.208 to 0.294 ns so make check-clock passes; the hold repair inserted 5 buffers; slacks are the ECO stage's before its reroute (runs/clock_tree.rst)
quick_12,ea88a5f,dac1906,sign-off,+0.545,0.00,+0.040,,,,signoff --only slack electrical clocks on r11_10: base 3 passed with hold +0.040 ns at the fast corner (u_lane0.u_accumulator.write_i[6] to its macro's A_DIN[6]); revision 3 passed with setup +0.545 and hold +0.055 ns; the ECO stage's timing reads up to 0.031 ns (base) and 0.009 ns (revision) above sign-off near the worst hold ends (make hold-agreement-base and make hold-agreement)
record_1_1c,ea88a5f,6d7c8bc,sign-off,+0.545,0.00,+0.040,,0,2355683,make signoff --record in a clean clone (5375 s): revision SIGNOFF PASS with 31 passed; base SIGNOFF OPEN on the area goal alone with 29 passed; every own check passed in both revisions (clock check: registers -0.130 to +0.133 ns and SRAM clock pins 0.208 to 0.294 ns); views-check 48 of 48 in both; revision hold +0.055 ns with 601 added and 118 resized
ci_14,ea88a5f,57a9845,CI,,,,,,,.ci/run in a clean clone with an empty home folder: passed in 2047 s beside the release run of the same layout
release_1_1c,ea88a5f,57a9845,sign-off,+0.545,0.00,+0.040,,0,2355683,make signoff --release in a clean clone (6681 s beside a CI run): revision SIGNOFF PASS with 32 passed and record 19 of 19; base SIGNOFF FAIL on the area goal alone with 30 passed and record 17 of 17; every own check passed in both revisions; views-check 48 of 48 in both; final DEFs identical to record_1_1c
r11_11,ea88a5f,uncommitted,ECO,,,,,,2298155,fourth area attempt: shift-register followers left plain in the chains (7324) and counted plain by the floorplan; hold margin 0.1 ns ahead of routing; the tree stage's hold repair inserted 7005 buffers (5478 before followers' data pins); the scan shift check passed through all 16 chains
r11_12,ea88a5f,uncommitted,ECO,+0.910,,+0.076,,,2259336,as r11_11 with a hold margin of 0.05 ns ahead of routing (1675 hold buffers at the tree stage); slacks are the ECO stage's before its reroute
r11_13,ea88a5f,uncommitted,ECO,+0.874,,+0.070,,,2247392,as r11_12 with synthesis at high effort built at six threads
r11_14,ea88a5f,uncommitted,ECO,+0.665,,+0.067,,,2219463,as r11_13 at eight threads with tie pairs of SRAM pins within 6 um (2248 tie cells out) and chain order by the nearest of the next 32 segments; a resizing for area before the tree stage's repair was taken back; make check-clock fails (56 registers beyond 0.15 ns and 2 SRAM pins outside the window); hold cells 1.77%
r11_15,ea88a5f,fa3ff3f,ECO,+0.843,,+0.072,,,2231131,as r11_14 with chain order by the nearest next scan flop over the whole domain (stitched wire 411 mm against 636) and the resizing after the repair; the tree stage met 221 failing setup ends instead of 93; make check-clock fails (4 SRAM pins); hold cells 1.90%
r11_16,ea88a5f,uncommitted,ECO,+0.849,,+0.071,,,2226692,as r11_15 with plain serpentine order and no resizing for area; 24 um2 over the aim; make check-clock fails (8 registers and 1 SRAM pin)
r11_17,ea88a5f,6bb5970,ECO,+0.897,,+0.067,,,2224571,as r11_16 with order by the nearest of the next 32 segments: 2097 um2 under the aim; make check-clock fails (8 SRAM pins 0.181 to 0.339 ns); hold cells 1.74%; the revision's ECO fails its hold cell allowance (2.71% at a margin of 0.05 ns and 2.19% at 0.03 ns); not taken (runs/area_recovery.rst)
r11_17b,ea88a5f,uncommitted,ECO,+0.551,,+0.063,,,2234156,r11_17 with up to three rounds of SRAM clock trim and reroute in the ECO stage: 2 SRAM pins outside the window (0.225 to 0.338 ns); the second round's hold repair added 1243 buffers; hold cells 2.17%; not taken
ci_15,ea88a5f,ce2fb63,CI,,,,,,,.ci/run in a clean clone with an empty home folder: passed in 855 s with the machine otherwise idle
r11_18,ea88a5f,uncommitted,ECO,,,,,,2227452,fifth area attempt: r11_17 with followers under 0.05 ns of hold slack behind the tree turned back into scan flops (326); make check-clock fails (3 SRAM pins); hold cells 1.66%; the ECO stage's slacks are not given (its repair ran without derates)
r11_19,ea88a5f,uncommitted,ECO,,,,,,2205879,as r11_18 with synthesis gating every register enable (602 gates); make check-clock fails (insertion 3.273 ns; 733 registers beyond 0.15 ns; 8 SRAM pins; a clock pin at 0.564 ns); hold cells 1.87%
r11_20,ea88a5f,uncommitted,ECO,,,,,,2193303,as r11_19 with gates only for enables of 8 bits or more (382 gates); make check-clock fails (98 registers; 4 SRAM pins); hold cells 1.91%; the revision's ECO at 0.03 ns added 1268 cells (2.33%) and 40 with -hold_missed_only (1.92%)
r11_21,ea88a5f,uncommitted,ECO,,,,,,2185347,as r11_19 with gates only for enables of 16 bits or more; make check-clock fails (skew 0.756 ns; insertion 3.109 ns; 519 registers; 11 SRAM pins)
r11_22,ea88a5f,uncommitted,ECO,,,,,,2184189,as r11_20 with every hold repair padding only the ends that miss its margin; feeder removal and three ECO rounds; make check-clock fails (6 registers); hold cells 1.40%
r11_23,ea88a5f,uncommitted,ECO,+0.464,,+0.034,,0,2180555,as r11_22 with earlier clocks behind inferred gates and the derates restored before the ECO stage's repair (its margin 0.06 ns); make check-clock passes; sign-off --only slack and electrical: base setup +0.464 and hold +0.034 ns; revision hold +0.024 ns at a margin of 0.05 ns with hold cells 1.59%
r11_24,ea88a5f,dacfcfc,ECO,+0.464,,+0.034,,0,2180555,r11_23 rebuilt from a clean clone at dacfcfc: the same layout to the cell; make check-clock passes
r11_25,ea88a5f,00a31d8,ECO,+0.444,,+0.030,,0,2219944,the flow of dacfcfc without synthesis's clock gates (7 and 8 threads give the same layout): 6724 um2 under the aim; make check-clock passes; sign-off --only slack and electrical: base setup +0.444 and hold +0.030 ns; revision hold +0.011 ns at 0.05 ns (1.45% hold cells) and +0.026 ns at 0.06 ns (1.67%); hold agreement 0.043 ns (base) and 0.048 ns (revision)
record_1_1d,ea88a5f,860c3c0,sign-off,+0.444,0.00,+0.030,,0,2219944,make signoff --record in a clean clone: base SIGNOFF PASS with 30 passed (2281 s); the revision's run beside it was stopped by the kernel for want of memory and ran again alone (make signoff-xt --record): SIGNOFF PASS with 31 passed (1734 s); every own check passed in both; views-check 48 of 48 in both; revision hold +0.026 ns with 1019 added and 40 resized (0.72%)
release_1_1d,ea88a5f,d2009ed,sign-off,+0.444,0.00,+0.030,,0,2219944,make signoff --release in a clean clone with the revisions one after the other (SIGNOFF_JOBS=1; 4265 s): base SIGNOFF PASS with 31 passed and record 17 of 17; revision SIGNOFF PASS with 32 passed and record 19 of 19; every own check passed in both; views-check 48 of 48 in both; final DEFs of both revisions identical to record_1_1d
ci_16,ea88a5f,c9efaf3,CI,,,,,,,.ci/run in a clean clone with an empty home folder: passed in 916 s with the machine otherwise idle
ci_17,ea88a5f,2e72108,CI,,,,,,,.ci/run in a clean clone with an empty home folder: passed in 908 s; an earlier CI run of the same commit had stopped when the disk filled with other builds' files
checks_05b,ea88a5f,05b054c,own checks,,,,,,,make check-scan and check-scan-bad on the final layouts of release_1_1d in both revisions: 18 passed and 0 failed in each; 16 chains of 1072 or 1073 flops with 10225 scan flops and 6932 plain followers and 1 lockup latch; chain descriptions of both revisions identical; the cut scan enable caught
agree_1_1d,ea88a5f,96d4d5a,hold agreement,,,+0.026,,,,make hold-agreement and hold-agreement-base on the final layouts of release_1_1d against its sign-off timing at the fast corner: revision's ECO stage reads up to +0.0545 ns above sign-off within 0.03 ns of its worst end (margin 0.06 ns); base as build r11_25 (+0.0426 ns)
equiv_rtl_1,ea88a5f,46c744d,equivalence,,,,,,,make equiv-route-rtl and xt-equiv-rtl (6 threads) on the final netlists of release_1_1d (the same netlists rebuilt by CI run ci_17): both EQUIVALENT against the RTL with scan_en and test_mode held at 0 and the scan outputs kept (723 s and 125 s); make equiv-route-rtl-bad with the first AND gate made an OR: not equivalent (exit 1) after 88 s; a first hand-written job of the same proof took 634 s
ci_19,ea88a5f,dc17dd3,CI,,,,,,,.ci/run in a clean clone with an empty home folder: passed in 1199 s; proofs of both routed netlists against the RTL 85 s and 77 s; the planted AND-to-OR swap found in 100 s; scan shift 18 of 18 on both final layouts; views-check 48 of 48
release_1_1e,ea88a5f,dc17dd3,sign-off,+0.444,0.00,+0.030,,0,2219944,make signoff --release in a clean clone with the revisions one after the other (SIGNOFF_JOBS=1; 4572 s): base SIGNOFF PASS with 31 passed and record 17 of 17; revision SIGNOFF PASS with 32 passed and record 19 of 19; every own check passed in both with scan shift on both final layouts and both routed netlists proved against the RTL (235 s and 65 s); views-check 48 of 48 in both; final DEFs of both revisions identical to release_1_1d
drc_extra_1,ea88a5f,dc17dd3,DRC,,,,,0,,signoff run --only drc with each configuration's extra_rules set to true (as make drc-extra and drc-extra-xt write it) on the final layouts of release_1_1e: base drc PASS 3 of 3 items in 7072 s; revision drc PASS 3 of 3 items in 7153 s; SRAM macros black boxes and density unchecked as in the release run; a first base run was killed for want of memory beside another run and started again
rerun_1_0,971b989,971b989,sign-off,,,,,,,make signoff SIGNOFF_JOBS=1 --release in a clean clone of release 1.0 under sign-off 1.6d: views-check passed; both sign-off runs were killed by the kernel for want of memory (two DRC runs shared the machine) after 1043 s; no verdict, release 1.0 stays not re-run under 1.6d
ci_20,ea88a5f,a28d823,CI,,,,,,,.ci/run in a clean clone with an empty home folder: passed in 1206 s while the base's extra-rules DRC ran beside it
r12_1,5a89ef2,5a89ef2,ECO,+0.471,,+0.041,,,2212400,first layout of the release 1.2 RTL with the outline derived again: die 5503.20 x 1375.92 um (release 1.1's 5506.08 x 1379.70 um); slacks are sign-off --only slack of the base (quick_b12b); the shift mode without the bound on the crossing's capture pins read hold -1.193 ns at u_regs.addr[3] (quick_b12); revision hold +0.027 ns
r12_2,82fb8a0,1cf613a,ECO,+0.441,,+0.027,,,2208600,release 1.1's outline kept (FLOORPLAN_DIE): signoff --only slack electrical placement (quick_c): base setup +0.441 and hold +0.027 ns; revision hold +0.041 ns; make own-checks fails the clock check (123 registers up to +0.193 ns from the mean behind the lane clock gate; 4 SRAM clock pins 0.315 to 0.334 ns ahead)
r12_3,82fb8a0,9956fb2,ECO,+0.441,,+0.027,,,2208500,register branch trim up to three cells up and feeder removal kept only where every lead fits: make own-checks passes (registers -0.134 to +0.129 ns; SRAM pins 0.203 to 0.283 ns); make check passes; signoff --only slack electrical placement (quick_d): base setup +0.441 and hold +0.027 ns; revision hold +0.041 ns
record_try_1_2,82fb8a0,9956fb2,sign-off,,,,,,,make signoff --record in a clean clone: stopped in make views of both revisions; with the x_down_seen synchronizer cleared by the core reset, rst_core_n reached a recovery check of clk_core beside the setup checks of the synchronous resets in the shift mode, which the shift-mode timing model can't hold in one arc; no verdict
r12_4,f12817e,f12817e,ECO,,,,,,2226733,the synchronizer without reset and read from the third cycle after the reset: make own-checks fails the clock check (insertion 3.236 ns over 3.0 ns; the tree came out with 12 levels against 9); the routed cell area 65 um2 over the aim; not taken
r12_5,3dfe344,f12817e,ECO,,,,,,2211621,the synchronizer cleared by rst_n | test_mode: make own-checks fails the clock check (5 registers of a branch of 58 at +0.160 ns; the trim up the tree stopped at a buffer with an SRAM clock pin beneath); insertion 2.367 ns
r12_6,3dfe344,c68c484,ECO,+0.526,,+0.043,,,2211900,the register trim may size a cell above SRAM clock pins while their leads stay in the window (sg13g2_buf_16 on the chain; branch at 0.081 ns): make own-checks and make check pass (registers -0.136 to +0.073 ns; SRAM pins 0.212 to 0.289 ns); signoff --only slack electrical placement (quick_h): base setup +0.526 and hold +0.043 ns; the shift-mode models of make views written
ci_21,3dfe344,11b0e13,CI,,,,,,,.ci/run in a clean clone with an empty home folder beside the recording run: failed after 1701 s in views-check on the committed pin order (the new layout's pin placer moved 134 pins along their edges); every step before it passed, the unit benches and both revisions' proofs against the RTL among them
record_1_2,3dfe344,c68c484,sign-off,+0.526,0.00,+0.043,,0,2211868,make signoff --record in a clean clone with the revisions one after the other (about 5460 s beside a CI run): base SIGNOFF FAIL with 29 passed and revision SIGNOFF FAIL with 30 passed, each failing only rebuilt on the pin order committed before the new layout; every own check passed but views-check on the same pin order (47 of 48); proofs against the RTL 77 s and 733 s; revision setup +0.529 and hold +0.042 ns with 1402 added and 62 resized (0.99%); make shift-offset: chain 0 setup +18.133 ns (slow) and hold +20.117 ns (base) and +20.097 ns (revision) at the fast corner
ci_22,3dfe344,42dbeb9,CI,,,,,,,.ci/run in a clean clone with an empty home folder beside the recording and release runs: passed in 5046 s; proofs against the RTL 846 s (base) and 3053 s (revision) of their 3600 s budget; views-check 48 of 48; scan shift in both revisions
release_1_2,3dfe344,5394a3e,sign-off,+0.526,0.00,+0.043,,0,2211868,make signoff --release in a clean clone with the revisions one after the other (SIGNOFF_JOBS=1; 5195 s; alone on the machine): base SIGNOFF PASS with 31 passed and record 17 of 17; revision SIGNOFF PASS with 32 passed and record 19 of 19; every own check passed in both, the scan shift check on both final layouts and the proofs of both routed netlists against the RTL (80 s and 698 s) among them; views-check 48 of 48 in both
unit_old_1_2,dc17dd3,4c36223,unit benches,,,,,,,the committed ahb_slave and frame_sync benches on release 1.1's RTL (worktree at dc17dd3 with +define+RELEASE_1_1): ahb_slave 5639 passed and 136 failed (54 half-written words in the three windows and 32 FRAMES writes performed after the reset among them); frame_sync 177732 passed and 4 failed (FAULT 5 and 7 for 1 and 3); both pass on the current RTL
wait_reset,3dfe344,38316bc,simulation,,,,,,,scratch copy of the ahb_slave unit bench (not kept): reads sampled at the 5th to 8th fabric edge after a fabric reset over 128 samples of core phase and reset timing; register 8/7/6/5 wait states; a memory word with the correction port's two-cycle wait up to 11 (4 of 128 samples) against 8 without the reset; decided the wait-state total of the interface specification
ci_23,3dfe344,a4af653,CI,,,,,,,.ci/run in a clean clone with an empty home folder alone on the machine: passed in 2332 s; proofs against the RTL 772 s (base) and 346 s (revision) of their 7200 s budget; views-check 48 of 48; scan shift in both revisions; every unit bench passed
mc_fault_read,66ef33e,66ef33e,unit bench,,,,,,,measure_ctrl unit bench with the new cases of a fault in a held-up readout: release 1.2's RTL 2127 passed and 8 failed (frame f + 3 acquired and summed at once with ACQUIRED 0); mended RTL 2151 passed and 0 failed
r13_1,085eb5d,085eb5d,ECO,,,,,,2234711,first layout of the mended RTL (a recording run in a clean clone stopped after the base's own checks): clock check passes (insertion 2.960 ns; registers -0.125 to +0.116 ns; SRAM pins 0.209 to 0.290 ns); routed cells 8043 um2 over the area goal; the tree one level deeper at the lane clock gate (1.249 against 0.727 ns); after the global route 936 hold ends missed (TNS -16.0 ns) and the repair inserted 1697 buffers on met paths; sign-off rebuilt failed on the pin order; 186 pins moved
r12_6r,3dfe344,5394a3e,GDS,,,,,,,release 1.2's flow built again in a scratch worktree for comparison: the same tree (latency 1822.7 to 2186.0 ps); after the global route 223 hold ends missed and the repair resized 732 cells and inserted no buffer
r13_1c,085eb5d,scratch,CTS,,,,,,,r13_1 with clock gate copies allowed in the tree builder: the same tree; not taken
r13_2,085eb5d,scratch,ECO,,,,,,2220601,pins fixed at release 1.2's offsets (scratch change of the pin hook, not kept): tree latency 1961.6 to 2332.3 ps; clock check fails: 789 registers up to +0.281 ns behind tree nets routed round the middle macro row (one of 3093 um), 4 SRAM pins down to 0.008 ns ahead, a clock transition of 0.562 ns
r13_3,085eb5d,7d75892,ECO,+0.379,,+0.022,,,2225196,setup repair after the global route held to failing paths (GLOBAL_ROUTE_REPAIR_ARGS): no cell changed for setup there and 604 hold cells; clock check passes (insertion 2.961 ns; registers -0.127 to +0.111 ns; SRAM pins 0.224 to 0.283 ns; hold cells 1.40%); signoff --only slack electrical placement (quick_a) passes: setup +0.379 and hold +0.022 ns; 1472 um2 under the area goal
record_1_3,085eb5d,165cfa4,sign-off,+0.379,0.00,+0.022,,0,2225196,make signoff --record in a clean clone with the revisions one after the other (SIGNOFF_JOBS=1; 4623 s; alone on the machine): base SIGNOFF PASS with 30 passed and revision SIGNOFF PASS with 31 passed (record not applicable while recording); every own check passed in both, the proofs against the RTL in 76 s and 296 s; views-check 48 of 48 in both; wire length 2.5% over release 1.2's record; revision ECO 1386 added, 111 resized, 37 moved, hold cells 1.85%; shift offset base 18.176/20.012 ns, xt 18.177/19.991 ns
ci_24,085eb5d,d3c5262,CI,,,,,,,.ci/run in a clean clone with an empty home folder beside the release run of release 1.3: passed in 1391 s; every unit bench passed (measure_ctrl 2151 of 2151); proofs against the RTL 75 s (base) and 111 s (revision); views-check 48 of 48 and every planted fault caught; scan shift in both revisions
release_1_3,085eb5d,c2aa7a6,sign-off,+0.379,0.00,+0.022,,0,2225196,make signoff --release in a clean clone with the revisions one after the other (SIGNOFF_JOBS=1; 5101 s; CI beside it): base SIGNOFF PASS with 31 passed and record 17 of 17; revision SIGNOFF PASS with 32 passed and record 19 of 19; every own check passed in both, the proofs against the RTL in 75 s and 246 s; views-check 48 of 48 in both; final DEF the same file as record_1_3's
ci_25,085eb5d,42fa5ad,CI,,,,,,,.ci/run in a clean clone with an empty home folder alone on the machine: passed in 1836 s; every unit bench passed; views-check 48 of 48; scan shift in both revisions
