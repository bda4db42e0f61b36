name,figure,value
bis_view,bench_row_cycles,769
bis_view,cell_area_um2,250443
bis_view,core_area_um2,736824
bis_view,die_area_um2,763438
bis_view,excepted_endpoints,94
bis_view,exceptions,12
bis_view,hold_slack_ns,0.063695
bis_view,max_delays_ns,13.02
bis_view,period_ns,8.68
bis_view,power_mw,17.1439
bis_view,setup_slack_ns,2.00516
bis_view,synth_cells,11470
bis_view,timed_endpoints,11928
bis_view,wire_length_um,614481
