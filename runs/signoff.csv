name,figure,value
prc,bench_page_cycles,1157
prc,cell_area_um2,11031.7
prc,core_area_um2,29118
prc,die_area_um2,29859.8
prc,excepted_endpoints,0
prc,exceptions,2
prc,hold_slack_ns,0.00557
prc,period_ns,0.909
prc,power_mw,63.1771
prc,setup_slack_ns,0.016183
prc,synth_cells,58166
prc,timed_endpoints,48748
prc,wire_length_um,649057
