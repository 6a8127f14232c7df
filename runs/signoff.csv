name,figure,value
dcr_quad,bench_columns_per_cycle,1
dcr_quad,bench_cycles,5202
dcr_quad,bench_records_per_cycle,4
dcr_quad,cell_area_um2,372888
dcr_quad,core_area_um2,1.35932e+06
dcr_quad,die_area_um2,1.3659e+06
dcr_quad,excepted_endpoints,10908
dcr_quad,exceptions,18
dcr_quad,hold_slack_ns,0.040434
dcr_quad,max_delays_ns,15
dcr_quad,period_ns,8.474
dcr_quad,power_mw,21.2784
dcr_quad,setup_slack_ns,0.060592
dcr_quad,synth_cells,16132
dcr_quad,timed_endpoints,16826
dcr_quad,wire_length_um,1.45336e+06
dcr_top,bench_columns_per_cycle,1
dcr_top,bench_cycles,5202
dcr_top,bench_records_per_cycle,4
dcr_top,cell_area_um2,274060
dcr_top,core_area_um2,6.47156e+06
dcr_top,die_area_um2,6.49556e+06
dcr_top,excepted_endpoints,2268
dcr_top,exceptions,20
dcr_top,hold_slack_ns,0.049374
dcr_top,max_delays_ns,8
dcr_top,period_ns,8.474
dcr_top,power_mw,94.3392
dcr_top,setup_slack_ns,0.229811
dcr_top,synth_cells,4924
dcr_top,timed_endpoints,13928
dcr_top,top_power_mw,9.22548
dcr_top,wire_length_um,1.21436e+06
