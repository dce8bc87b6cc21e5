name,figure,value
prc,bench_page_cycles,1157
prc,cell_area_um2,11027.8
prc,core_area_um2,29118
prc,die_area_um2,29859.8
prc,excepted_endpoints,0
prc,exceptions,2
prc,hold_slack_ns,0.008431
prc,period_ns,0.909
prc,power_mw,63.1437
prc,setup_slack_ns,0.015198
prc,synth_cells,58166
prc,timed_endpoints,48736
prc,wire_length_um,647868
