name,figure,value
lakina_rcd,bench_bits_per_kcycle,2000
lakina_rcd,bench_traffic_end_ns,22497
lakina_rcd,bench_traffic_start_ns,1897
lakina_rcd,cell_area_um2,7102.5
lakina_rcd,core_area_um2,21269.7
lakina_rcd,die_area_um2,21917.4
lakina_rcd,excepted_endpoints,2876
lakina_rcd,exceptions,39
lakina_rcd,hold_slack_ns,0.001893
lakina_rcd,max_delays_ns,17.426
lakina_rcd,period_ns,1.176
lakina_rcd,power_mw,79.2087
lakina_rcd,setup_slack_ns,0.023821
lakina_rcd,synth_cells,48603
lakina_rcd,timed_endpoints,40062
lakina_rcd,wire_length_um,294927
lakina_rcd_950,bench_bits_per_kcycle,2000
lakina_rcd_950,bench_traffic_end_ns,20297
lakina_rcd_950,bench_traffic_start_ns,1897
lakina_rcd_950,cell_area_um2,7079.7
lakina_rcd_950,core_area_um2,21269.7
lakina_rcd_950,die_area_um2,21917.4
lakina_rcd_950,excepted_endpoints,2876
lakina_rcd_950,exceptions,39
lakina_rcd_950,hold_slack_ns,0.003255
lakina_rcd_950,max_delays_ns,17.3026
lakina_rcd_950,period_ns,1.0526
lakina_rcd_950,power_mw,85.7583
lakina_rcd_950,setup_slack_ns,0.020592
lakina_rcd_950,synth_cells,49576
lakina_rcd_950,timed_endpoints,41560
lakina_rcd_950,wire_length_um,271130
lakina_rcd_950_r2_1,bench_bits_per_kcycle,2000
lakina_rcd_950_r2_1,bench_traffic_end_ns,20307
lakina_rcd_950_r2_1,bench_traffic_start_ns,1897
lakina_rcd_950_r2_1,cell_area_um2,7079.7
lakina_rcd_950_r2_1,core_area_um2,21269.7
lakina_rcd_950_r2_1,die_area_um2,21917.4
lakina_rcd_950_r2_1,excepted_endpoints,2880
lakina_rcd_950_r2_1,exceptions,39
lakina_rcd_950_r2_1,hold_slack_ns,0.002398
lakina_rcd_950_r2_1,max_delays_ns,17.3026
lakina_rcd_950_r2_1,period_ns,1.0526
lakina_rcd_950_r2_1,power_mw,85.7567
lakina_rcd_950_r2_1,setup_slack_ns,0.020608
lakina_rcd_950_r2_1,synth_cells,48500
lakina_rcd_950_r2_1,timed_endpoints,41567
lakina_rcd_950_r2_1,wire_length_um,271370
