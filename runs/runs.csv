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
