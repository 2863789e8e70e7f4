name,figure,value
tile,cell_area_um2,4596.01
tile,core_area_um2,7146.5
tile,die_area_um2,7524
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.017643
tile,period_ns,1.111
tile,power_mw,13.0311
tile,setup_slack_ns,0.025025
tile,synth_cells,32469
tile,timed_endpoints,16410
tile,wire_length_um,256605
