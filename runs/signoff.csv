name,figure,value
bis_view,bench_row_cycles,768
bis_view,cell_area_um2,267678
bis_view,core_area_um2,740546
bis_view,die_area_um2,767217
bis_view,excepted_endpoints,100
bis_view,exceptions,12
bis_view,hold_slack_ns,0.09099
bis_view,max_delays_ns,13.02
bis_view,period_ns,8.68
bis_view,power_mw,12.2174
bis_view,setup_slack_ns,1.98608
bis_view,synth_cells,11733
bis_view,timed_endpoints,11630
bis_view,wire_length_um,654315
odell_bis,bench_row_cycles,768
odell_bis,cell_area_um2,765501
odell_bis,core_area_um2,5.44928e+06
odell_bis,die_area_um2,5.53211e+06
odell_bis,excepted_endpoints,292
odell_bis,exceptions,23
odell_bis,hold_slack_ns,0.038184
odell_bis,max_delays_ns,24.68
odell_bis,period_ns,8.68
odell_bis,power_mw,91.9591
odell_bis,setup_slack_ns,1.34279
odell_bis,synth_cells,32763
odell_bis,timed_endpoints,30399
odell_bis,wire_length_um,3.34351e+06
