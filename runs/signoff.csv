name,figure,value
larkspur_ren,bench_cycles,3407
larkspur_ren,bench_redirect_latency_worst,3
larkspur_ren,bench_renamed_ops_per_cycle,6
larkspur_ren,cell_area_um2,7922.71
larkspur_ren,core_area_um2,24682.5
larkspur_ren,die_area_um2,26419.3
larkspur_ren,die_aspect_ratio,4
larkspur_ren,excepted_endpoints,0
larkspur_ren,exceptions,2
larkspur_ren,hold_slack_ns,0.001373
larkspur_ren,period_ns,1.25
larkspur_ren,power_mw,55.3704
larkspur_ren,setup_slack_ns,0.034937
larkspur_ren,synth_cells,48812
larkspur_ren,timed_endpoints,27760
larkspur_ren,wire_length_um,944715
