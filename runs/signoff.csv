name,figure,value
prc,bench_page_cycles,1157
prc,cell_area_um2,10920.1
prc,core_area_um2,29118
prc,die_area_um2,29859.8
prc,excepted_endpoints,0
prc,exceptions,2
prc,hold_slack_ns,0.006656
prc,period_ns,0.909
prc,power_mw,62.8399
prc,setup_slack_ns,0.01583
prc,synth_cells,58678
prc,timed_endpoints,48722
prc,wire_length_um,604135
