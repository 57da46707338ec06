name,figure,value
qra_tile,bench_row_cycles,10.29
qra_tile,bench_tiles,16
qra_tile,cell_area_um2,4308.39
qra_tile,core_area_um2,7215.73
qra_tile,die_area_um2,7590.96
qra_tile,excepted_endpoints,0
qra_tile,exceptions,0
qra_tile,hold_slack_ns,0.006961
qra_tile,period_ns,0.9375
qra_tile,power_mw,13.9041
qra_tile,setup_slack_ns,0.024013
qra_tile,synth_cells,25237
qra_tile,timed_endpoints,26694
qra_tile,wire_length_um,153260
qra_top,bench_row_cycles,10.29
qra_top,bench_tiles,16
qra_top,cell_area_um2,3842.49
qra_top,core_area_um2,206592
qra_top,die_area_um2,208011
qra_top,excepted_endpoints,686
qra_top,exceptions,13
qra_top,hold_slack_ns,0.003278
qra_top,max_delays_ns,2.9375
qra_top,multicycles,3
qra_top,period_ns,0.9375
qra_top,power_mw,306.275
qra_top,row_cycles_per_tile,0.643125
qra_top,setup_slack_ns,0.021788
qra_top,synth_cells,22246
qra_top,timed_endpoints,45013
qra_top,wire_length_um,658873
