name,figure,value
cluster,bench_subsweep_cycles,41091
cluster,bench_tiles,12
cluster,cell_area_um2,8093.45
cluster,core_area_um2,203076
cluster,die_area_um2,207008
cluster,excepted_endpoints,40
cluster,exceptions,5
cluster,hold_slack_ns,0.007481
cluster,max_delays_ns,1.111
cluster,period_ns,1.111
cluster,power_mw,230.032
cluster,setup_slack_ns,0.014409
cluster,subsweep_budget,77091
cluster,subsweep_cycles,41091
cluster,synth_cells,42297
cluster,timed_endpoints,43704
cluster,wire_length_um,711156
tile,cell_area_um2,4596.01
tile,core_area_um2,7146.5
tile,die_area_um2,7524
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.017643
tile,period_ns,1.111
tile,power_mw,13.0311
tile,setup_slack_ns,0.025025
tile,synth_cells,32469
tile,timed_endpoints,20494
tile,wire_length_um,256605
