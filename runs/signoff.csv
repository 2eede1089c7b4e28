name,figure,value
vitrel_dem,bench_ts_mbps,52.171
vitrel_dem,cell_area_um2,561840
vitrel_dem,core_area_um2,4.06193e+06
vitrel_dem,die_area_um2,4.14786e+06
vitrel_dem,excepted_endpoints,222
vitrel_dem,exceptions,14
vitrel_dem,hold_slack_ns,0.057046
vitrel_dem,max_delays_ns,12
vitrel_dem,period_ns,12
vitrel_dem,power_mw,87.5294
vitrel_dem,setup_slack_ns,0.242063
vitrel_dem,synth_cells,40726
vitrel_dem,timed_endpoints,41918
vitrel_dem,wire_length_um,2.05154e+06
vitrel_dem-1.4,bench_ts_mbps,52.171
vitrel_dem-1.4,cell_area_um2,573451
vitrel_dem-1.4,core_area_um2,4.06193e+06
vitrel_dem-1.4,die_area_um2,4.14786e+06
vitrel_dem-1.4,excepted_endpoints,194
vitrel_dem-1.4,exceptions,14
vitrel_dem-1.4,hold_slack_ns,0.050745
vitrel_dem-1.4,max_delays_ns,12
vitrel_dem-1.4,period_ns,12
vitrel_dem-1.4,power_mw,85.4732
vitrel_dem-1.4,setup_slack_ns,0.367885
vitrel_dem-1.4,synth_cells,40949
vitrel_dem-1.4,timed_endpoints,42010
vitrel_dem-1.4,wire_length_um,2.14012e+06
vitrel_dem-eco,bench_ts_mbps,52.171
vitrel_dem-eco,cell_area_um2,561875
vitrel_dem-eco,core_area_um2,4.06193e+06
vitrel_dem-eco,die_area_um2,4.14786e+06
vitrel_dem-eco,excepted_endpoints,222
vitrel_dem-eco,exceptions,14
vitrel_dem-eco,hold_slack_ns,0.057046
vitrel_dem-eco,max_delays_ns,12
vitrel_dem-eco,period_ns,12
vitrel_dem-eco,power_mw,87.5318
vitrel_dem-eco,setup_slack_ns,0.242068
vitrel_dem-eco,synth_cells,40635
vitrel_dem-eco,timed_endpoints,41924
vitrel_dem-eco,wire_length_um,2.05232e+06
vitrel_dem-eco2,bench_ts_mbps,52.171
vitrel_dem-eco2,cell_area_um2,570098
vitrel_dem-eco2,core_area_um2,4.06193e+06
vitrel_dem-eco2,die_area_um2,4.14786e+06
vitrel_dem-eco2,excepted_endpoints,222
vitrel_dem-eco2,exceptions,14
vitrel_dem-eco2,hold_slack_ns,0.056752
vitrel_dem-eco2,max_delays_ns,12
vitrel_dem-eco2,period_ns,12
vitrel_dem-eco2,power_mw,87.5894
vitrel_dem-eco2,setup_slack_ns,0.225767
vitrel_dem-eco2,synth_cells,40635
vitrel_dem-eco2,timed_endpoints,41924
vitrel_dem-eco2,wire_length_um,2.0595e+06
vitrel_dem-eco2-sram,bench_ts_mbps,52.171
vitrel_dem-eco2-sram,cell_area_um2,570329
vitrel_dem-eco2-sram,core_area_um2,4.06193e+06
vitrel_dem-eco2-sram,die_area_um2,4.14786e+06
vitrel_dem-eco2-sram,excepted_endpoints,222
vitrel_dem-eco2-sram,exceptions,14
vitrel_dem-eco2-sram,hold_slack_ns,0.056753
vitrel_dem-eco2-sram,max_delays_ns,12
vitrel_dem-eco2-sram,period_ns,12
vitrel_dem-eco2-sram,power_mw,87.5891
vitrel_dem-eco2-sram,setup_slack_ns,0.227361
vitrel_dem-eco2-sram,synth_cells,40635
vitrel_dem-eco2-sram,timed_endpoints,41924
vitrel_dem-eco2-sram,wire_length_um,2.05969e+06
