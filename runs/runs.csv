run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
first_synthesis,fsync_slice,synth,5,0,,,,24286,3521,,PHASES=3; 4216 registers; slack by the synthesis estimate
first_synthesis,fsync_top,synth,0,0,,,,10084,1488,,PHASES=3; 3071 registers; slices as black boxes; slack by the synthesis estimate
first_synthesis,fsync_slice,synth,2,0,,,,29174,4368,,PHASES=4 trial; 5521 registers
first_synthesis,fsync_top,synth,5,0,,,,10593,1561,,PHASES=4 trial; 3239 registers
slice_place,fsync_slice,place,264.4,0,-11.2,,,27350,4031.2,47.2,port registers free; ideal clocks at SS
slice_place,fsync_slice,place,258.8,0,-10.4,,,27533,4045.8,47.3,port registers in a band along the pin edge; ideal clocks at SS
slice_place_phases4,fsync_slice,place,247.5,0,-11.2,,,32979,5038.6,54.1,PHASES=4 in the PHASES=3 core (2716 sites x 366 rows); over the 50% target
slice_place_phases4,fsync_slice,place,245.8,0,-11.5,,,33259,5056.3,47.4,PHASES=4 core of 2890 sites x 394 rows; ideal clocks at SS
top_place,fsync_top,place,133.1,0,-8.1,,,16178,2119.4,83.1,PHASES=4; sensor derated 5%; utilization counts the slices; ideal clocks at SS
top_place,fsync_top,place,92.9,0,-8.1,,,16165,2119.0,83.1,sensor derated 10% as a typical-only view; utilization counts the slices; ideal clocks at SS
slice_route,fsync_slice,cts,51.6,0,10.0,,,35562,5278.4,48.7,SRAM clock pins hung on the nearest register leaf 41 to 80 um away; SRAMs clocked 140 ps late; 2085 hold buffers; SS and FF repaired together
slice_route,fsync_slice,cts,198.9,0,10.0,,,35014,5219.3,48.4,SRAMs as sinks of the register tree; 1530 hold buffers
slice_route,fsync_slice,global_route,197.2,0,5.9,0,,35014,5219.3,48.4,detailed route stopped: no access to the 556 SRAM pins 24 nm off the M4 grid
slice_route,fsync_slice,final,205.2,0,4.5,0,0,35574,5262.9,48.6,tracks through the SRAM pin rows; sign-off slack and routing pass (hold 3.5 ps at FF); electrical fails on 5 inputs without a buffer
slice_route,fsync_slice,cts,220.0,0,10.0,,,34943,5216.7,48.3,BUFx2 on every switching input
slice_route,fsync_slice,global_route,179.8,0,5.3,0,,34943,5216.7,48.3,4 gcell edges up to 4 tracks over the adjusted capacity with free tracks
slice_route,fsync_slice,final,214.3,0,9.2,0,0,35440,5270.3,48.7,sign-off layout and timing pass (setup 225 ps and hold 9.1 ps); bench does not build so power and ir unchecked
top_route,fsync_top,place,73.4,0,-8.1,,,16124,2129.0,83.1,slice views from the first routed slice; ideal clocks at SS
top_route,fsync_top,cts,45.6,0,10.1,,,17504,2198.9,83.2,slices balanced by the insertion delay of their views; SS and FF repaired together
top_route,fsync_top,global_route,26.0,0,-10.1,0,,17504,2198.9,83.2,19 gcell edges over the adjusted capacity with free tracks
top_route,fsync_top,route,,,,0,521,,,,detailed route left 521 violations on M6 M7 and V6 at the slice pins 12 and 36 nm off the M5 grid; extraction refused the layout
top_route,fsync_top,final,57.6,0,7.4,0,0,21209,2487.1,83.6,tracks through the slice pin rows; views of the second routed slice; sign-off slack electrical placement routing pass (setup 89 ps and hold 7.5 ps)
top_route,fsync_top,place,138.7,0,-8.2,,,16170,2119.5,83.1,views of the slice with input buffers
top_route,fsync_top,cts,111.8,0,10.1,,,17974,2233.6,83.3,
top_route,fsync_top,global_route,112.0,0,-5.6,0,,17974,2233.6,83.3,20 gcell edges over the adjusted capacity with free tracks; 3367 buffers on nets into or over the slices
top_route,fsync_top,final,129.6,0,6.8,0,0,22103,2559.3,83.7,whole sign-off on the netlist before the scheduler change: layout and timing pass but ir (VDD 70.5%); see runs/top_route.rst
top_route,fsync_top,place,164.6,0,-8.1,,,16179,2128.7,83.1,top synthesized again after the scheduler change
top_route,fsync_top,cts,133.3,0,10.0,,,17487,2195.1,83.2,
top_route,fsync_top,global_route,113.6,0,-10.9,0,,17487,2195.1,83.2,13 gcell edges over the adjusted capacity with free tracks; 3195 buffers on nets into or over the slices
top_route,fsync_top,final,103.8,0,5.3,0,0,21174,2483.5,83.6,standing run; whole sign-off: see runs/top_route.rst
slice_signoff,fsync_slice,signoff,225.3,0,9.1,0,0,35440,5205.7,48.7,whole sign-off: 25 checks pass; ir (VDD 7.8%) gatesim and record fail; see runs/slice_signoff.rst
power_grid,fsync_slice,final,214.3,0,9.2,0,0,35440,5270.3,48.7,supply pins over the SRAMs; sign-off ir: VDD passes and VSS 0.97% at the bottom rail
power_grid,fsync_top,final,96.3,0,8.4,0,0,21336,2492.9,83.6,M7 pairs clear of the DSP tracks; dense M5 over the memories; M6 M8 M9 at half pitch
power_grid,fsync_top,final,105.4,0,8.5,0,0,21328,2492.4,83.6,nets into the sensor's mode and start pins kept whole for SCOAP
power_grid,fsync_slice,final,211.6,0,9.5,0,0,35205,5243.6,48.5,pins 0.3 um clear of the supply straps; every strap reaches the bottom rail
power_grid,fsync_top,final,141.1,0,7.2,0,0,21283,2488.0,83.6,slice views with the moved pins
signoff,fsync_slice,signoff,215.5,0,8.9,0,0,32988,5178.9,48.5,SIGNOFF PASS; IR 0.35% VDD 0.30% VSS; 41.07 mW; see runs/signoff.rst
signoff,fsync_top,signoff,142.7,0,7.2,0,0,17745,2384.8,83.6,SIGNOFF PASS; IR 1.10% VDD 1.26% VSS; sensor pins 0.49% 0.41%; 200 mW; see runs/signoff.rst
pin_tracks,fsync_slice,final,196.1,0,6.9,0,0,35070,5226.9,48.4,SRAM pins on the M4 tracks; no extra track patterns
pin_tracks,fsync_top,final,80.4,0,8.1,0,0,21584,2516.7,83.6,slice pins on the top's M5 tracks; channels 11.916 um
pin_tracks,fsync_slice,signoff,209.0,0,6.9,0,0,,5162.2,,SIGNOFF PASS; IR 0.31% VDD 0.29% VSS; 40.91 mW; see runs/pin_tracks.rst
pin_tracks,fsync_top,signoff,112.0,0,8.1,0,0,,2413.6,,SIGNOFF PASS; IR 1.10% VDD 1.26% VSS; 199.5 mW; see runs/pin_tracks.rst
release_1_0,fsync_slice,signoff,209.0,0,6.9,0,0,,5162.2,48.4,SIGNOFF PASS on a clean checkout of a71e260; see runs/release_1_0.rst
release_1_0,fsync_top,signoff,112.0,0,8.1,0,0,,2413.6,83.6,SIGNOFF PASS on a clean checkout of a71e260; own checks and hand-off pass; see runs/release_1_0.rst
eco_1_first,fsync_top,eco,80.3,0,8.1,0,0,,2533.3,83.6,flow figures; frozen placement failed: 233 cells removed and 5 moved by repair; see runs/eco_1.rst
eco_1,fsync_top,signoff,112.8,0,8.1,0,0,,2462.2,83.7,SIGNOFF FAIL on gatesim only (bench's event_queue run from random starts); 537 cells added 0 moved 1100 nets rerouted; see runs/eco_1.rst
release_1_1,fsync_slice,signoff,209.0,0,6.9,0,0,,5162.2,48.4,SIGNOFF PASS with --release on a clean checkout of 9d9b946; see runs/release_1_1.rst
release_1_1,fsync_top-eco1,signoff,112.8,0,8.1,0,0,,2462.2,83.7,SIGNOFF PASS with --release on a clean checkout of 9d9b946; ECO 1; own checks and hand-off pass; see runs/release_1_1.rst
spares_slice,fsync_slice,signoff,223.8,0,6.6,0,0,33194,5207.6,48.7,SIGNOFF PASS with --record; 40 spare groups; see runs/release_2_0.rst
spares_top_first,fsync_top,signoff,116.3,0,7.5,0,0,,2469.9,83.7,SIGNOFF PASS with --record (not kept); 34 spare groups; port arcs failed: scan_en hold -14.5 ps SS and -12.7 ps TT; see runs/release_2_0.rst
spares_top,fsync_top,signoff,115.2,0,9.7,0,0,18634,2478.4,83.7,SIGNOFF PASS with --record; scan_en delay and 20 ps output hold lead; port arcs 48/48; see runs/release_2_0.rst
release_2_0,fsync_slice,signoff,223.8,0,6.6,0,0,33194,5207.6,48.7,SIGNOFF PASS with --release on a clean checkout of 8f12783; see runs/release_2_0.rst
release_2_0,fsync_top,signoff,115.2,0,9.7,0,0,18634,2478.4,83.7,SIGNOFF PASS with --release on a clean checkout of 8f12783; own checks and hand-off pass; see runs/release_2_0.rst
eco2_map_tree,fsync_top,eco,,,,,,,,,ECO 2 mapped by a tree cover of the patch's cones: 94 spare gates, 60 with old inputs kept; not laid out; see runs/eco_2.rst
eco2_first,fsync_top,final,-6.2,-7.6,9.6,,1280,22172,2581.6,83.7,ECO 2 mapped by synthesis: 37 spare gates; a 16-load clear gate at 642 ps slew; markers from the scratch route's own report; flow figures
eco2_copies,fsync_top,final,-350.3,,9.6,,0,22172,2581.6,83.7,40 spare gates with copies of four loads; spares chosen by total wire put gates 90 um from their loads; flow figures
eco2_weighted,fsync_top,final,34.7,0,9.6,,0,22172,2581.6,83.7,wires weighted by the register inputs behind them and trades of spares; five pins at 361 ps slew; flow figures
eco2_star,fsync_top,final,-110.6,,9.6,,0,22172,2581.6,83.7,a penalty on each spare's wire over 140 um spread the clear's copies among its 16 register gates and slowed it; kept for the later runs; flow figures
eco2_pins,fsync_top,final,44.0,0,9.6,,0,22172,2581.6,83.7,count reset pins moved: 27 spare gates, five of them buffers that synthesis put on outputs sharing a net; four pins at 373 ps slew; flow figures
eco2_final,fsync_top,final,90.0,0,9.6,,0,22172,2581.6,83.7,one region output a signal: 22 spare gates and a spare flop; 55 nets routed on M2-M5; flow figures; see runs/eco_2.rst
eco2_trial,fsync_top,signoff,114.6,0,9.7,0,0,18634,2478.4,83.7,first sign-off of the ECO'd top with the release bars: failed frozen on M1 (VIA12 landings) and the bench checks (release 2.0's bench with the new runs listed); goals pass with 56 nets rerouted; see runs/eco_2.rst
release_2_1,fsync_slice,signoff,223.8,0,6.6,0,0,33194,5207.6,48.7,SIGNOFF PASS with --release on a clean checkout of 7cabbc5; release 2.0's slice; see runs/release_2_1.rst
release_2_1,fsync_top-eco2,signoff,114.6,0,9.7,0,0,18634,2478.4,83.7,SIGNOFF PASS with --release on a clean checkout of 7cabbc5; frozen 13/13; 0 cells added, moved, removed or resized; 56 nets rerouted; own checks and hand-off pass; see runs/release_2_1.rst
release_3_0_first,fsync_top,signoff,130.6,0,8.7,0,0,18754,2471.6,83.7,clean checkout of 6a6d5e6: SIGNOFF PASS with --release on both levels; SCOAP failed (hold8038 drove a test multiplexer's functional leg alone); see runs/release_3_0.rst
release_2_1_shift_probe,fsync_top-eco2,flat,2198.5,0,-6.19,,,,,,release 2.1's layout (7cabbc5) under release 3.0's constraints in flat timing: scan_en hold -6.19 ps at FF to sensor_rst_n_q; scan_en at the slice pins up to 1602.7 ps at SS against the 1200 ps budget; see runs/release_3_0.rst
release_3_0,fsync_slice,signoff,235.9,0,9.1,0,0,33468,5210.2,48.7,SIGNOFF PASS with --release on a clean checkout of b68e47e; see runs/release_3_0.rst
release_3_0,fsync_top,signoff,131.7,0,8.1,0,0,18590,2470.4,83.7,SIGNOFF PASS with --release on a clean checkout of b68e47e; scan_en timed in shift; SCOAP none of 393; own checks and hand-off pass; see runs/release_3_0.rst
release_4_0_first,fsync_slice,final,134.0,0,9.6,0,0,35424,5267.4,48.6,800 ps with release 3.0's slice budgets (400/500 ps); sign-off timing setup +158.7 and hold +8.9 ps; see runs/release_4_0.rst
release_4_0_first,fsync_top,final,34.7,0,9.6,0,0,22451,2600.7,83.7,800 ps; the flow's worst is its own scan_en multicycle into sensor_clk registers; sign-off timing setup +84.5 and hold +9.0 ps; see runs/release_4_0.rst
release_4_0_first,fsync_top,flat,80.41,0,9.55,,,,,,flat timing failed: 32 slice pins outside the slice's budgets (in_bcast[18] 465.41 ps against 400; out_partial[15] share 524.54 ps against 500); see runs/release_4_0.rst
release_4_0_budgets,fsync_slice,final,78.9,0,9.1,0,0,35637,5287.8,48.8,slice budgets 490/550 ps from the measured slice pins (commit 6f4505c); sign-off timing setup +103.7 and hold +8.6 ps
release_4_0_budgets,fsync_top,final,29.3,0,7.9,0,0,22113,2583.6,83.7,on the rebuilt slice; sign-off timing setup +60.1 and hold +9.0 ps; flat timing SS +50.93 and FF +9.05 ps with every slice pin within its budgets
release_4_0_record,fsync_slice,signoff,103.7,0,8.6,0,0,33420,5223.1,48.8,whole sign-off with --record: SIGNOFF PASS fsync_slice_1250; runs/signoff.csv rows written
release_4_0_record,fsync_top,signoff,60.1,0,9.0,0,0,18575,2480.5,83.7,whole sign-off with --record: SIGNOFF PASS fsync_top_1250 (221.8 mW; IR 1.22/1.40%); runs/signoff.csv rows written
release_4_0,fsync_slice,signoff,103.7,0,8.6,0,0,33420,5223.1,48.8,SIGNOFF PASS with --release on a clean checkout of bd948b8 at 800 ps; see runs/release_4_0.rst
release_4_0,fsync_top,signoff,60.1,0,9.0,0,0,18575,2480.5,83.7,SIGNOFF PASS with --release on a clean checkout of bd948b8 at 800 ps; 221.8 mW; own checks and hand-off pass; see runs/release_4_0.rst
release_5_0_scan_en,fsync_top,final,74.0,0,7.7,0,0,21996,2564.8,83.7,release 4.0's top with scan_en timed into sensor_clk registers at five clk cycles (f617a24): flow's worst +29.3 to +74.0 ps; 117 fewer cells (rebuffer 1800 to 1476; hold 2104 to 1952); slice bit for bit release 4.0's; see runs/release_5_0.rst
release_5_0_gates,fsync_slice,final,69.2,0,8.6,0,0,35951,5295.6,48.8,memory clock gates (653afe2): sign-off power alone 38.697 mW (45.485); bank views 14.08 to 7.31 mW; tree one level deeper (latency 245-251 ps against 212-219) and 1729 hold buffers (1457); see runs/release_5_0.rst
release_5_0_gates,fsync_top,final,42.9,0,8.5,0,0,22185,2588.5,83.7,memory clock gates: sign-off power alone 23.639 mW without the slices (178.43 mW with four slices of 38.697); the top's memory views 17.20 to 0.76 mW; see runs/release_5_0.rst
release_5_0_hold_at_route,fsync_slice,final,77.1,0,3.7,0,0,36013,5295.0,48.8,trial (not kept): hold repaired at global route only; 1792 hold buffers (1729) and +3.7 ps at FF by the flow; see runs/release_5_0.rst
release_5_0_port_leaves,fsync_slice,final,76.7,0,7.7,0,0,35490,5260.8,48.6,trial (not kept): ten leaf buffers that clock mostly port registers moved up one level; 1538 hold buffers (1729) but port registers spread -20.4 to +18.1 ps about the mean at SS (-3.8 to +1.0); see runs/release_5_0.rst
release_5_0_spread30,fsync_top,final,38.3,0,9.6,0,0,22304,2599.2,83.7,outputs hold 30 ps past the mean (674039c): 2121 hold buffers (1980); model clock tree paths 23.9 ps after the mean at SS (24.3 with 20 ps); least port arc 10.5 ps (3.1); see runs/release_5_0.rst
release_5_0_record,fsync_slice,signoff,69.4,0,8.6,0,0,33734,5230.9,48.8,whole sign-off with --record: SIGNOFF PASS fsync_slice_1250 (38.70 mW; IR 0.31/0.33%); runs/signoff.csv rows written
release_5_0_record,fsync_top,signoff,63.2,0,9.4,0,0,18766,2496.0,83.7,whole sign-off with --record on the 30 ps top: SIGNOFF PASS fsync_top_1250 (178.49 mW; IR 0.81/0.51%); runs/signoff.csv rows written
release_5_0,fsync_slice,signoff,69.4,0,8.6,0,0,33734,5230.9,48.8,SIGNOFF PASS with --release on a clean checkout of 83c6a94 at 800 ps; 38.70 mW against the 40 mW goal; see runs/release_5_0.rst
release_5_0,fsync_top,signoff,63.2,0,9.4,0,0,18766,2496.0,83.7,SIGNOFF PASS with --release on a clean checkout of 83c6a94 at 800 ps; 178.5 mW against the 185 mW goal; own checks and hand-off pass; see runs/release_5_0.rst
