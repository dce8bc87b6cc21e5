name,figure,value
prc,bench_page_cycles,1157
prc,cell_area_um2,10728.4
prc,core_area_um2,29118
prc,die_area_um2,29859.8
prc,excepted_endpoints,0
prc,exceptions,2
prc,hold_slack_ns,0.002675
prc,period_ns,0.909
prc,setup_slack_ns,-0.059267
prc,synth_cells,58182
prc,timed_endpoints,48704
prc,wire_length_um,558925
