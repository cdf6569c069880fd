name,figure,value
xeng_tile,bench_cmacs_per_cycle,64
xeng_tile,cell_area_um2,2909.88
xeng_tile,core_area_um2,15285.9
xeng_tile,die_area_um2,15858.4
xeng_tile,excepted_endpoints,0
xeng_tile,exceptions,1
xeng_tile,hold_slack_ns,0.005614
xeng_tile,period_ns,1
xeng_tile,power_mw,50.2175
xeng_tile,setup_slack_ns,0.022063
xeng_tile,synth_cells,20009
xeng_tile,timed_endpoints,9360
xeng_tile,wire_length_um,127639
xeng_top,bench_cmacs_per_cycle,64
xeng_top,cell_area_um2,6584.97
xeng_top,core_area_um2,152194
xeng_top,die_area_um2,153891
xeng_top,excepted_endpoints,448
xeng_top,exceptions,8
xeng_top,hold_slack_ns,0.004793
xeng_top,max_delays_ns,1
xeng_top,period_ns,1
xeng_top,power_mw,288.695
xeng_top,setup_slack_ns,0.022321
xeng_top,synth_cells,36973
xeng_top,timed_endpoints,32309
xeng_top,wire_length_um,753684
