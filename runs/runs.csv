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
