name,figure,value
bis_view,bench_row_cycles,768
bis_view,cell_area_um2,251567
bis_view,core_area_um2,740546
bis_view,die_area_um2,767217
bis_view,excepted_endpoints,100
bis_view,exceptions,12
bis_view,hold_slack_ns,0.055401
bis_view,max_delays_ns,13.02
bis_view,period_ns,8.68
bis_view,power_mw,17.3406
bis_view,setup_slack_ns,2.10989
bis_view,synth_cells,11515
bis_view,timed_endpoints,11440
bis_view,wire_length_um,618551
