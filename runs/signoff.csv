name,figure,value
fcle_port,bench_line_rate_pct,99.94
fcle_port,bench_line_rate_pct_gfc32,90.75
fcle_port,bench_line_rate_pct_mixed,99.65
fcle_port,bench_line_rate_pct_withheld,99.76
fcle_port,bench_min_phase_ps,588
fcle_port,bench_switch_lclk32_cycles,3.5
fcle_port,cell_area_um2,3371.49
fcle_port,core_area_um2,5440.96
fcle_port,die_area_um2,5767.91
fcle_port,excepted_endpoints,1858
fcle_port,exceptions,27
fcle_port,hold_slack_ns,0.006511
fcle_port,max_delays_ns,9.12
fcle_port,period_ns,0.888
fcle_port,power_mw,10.5255
fcle_port,setup_slack_ns,0.023674
fcle_port,synth_cells,17830
fcle_port,timed_endpoints,29835
fcle_port,wire_length_um,94783.7
zinnia_fcle,bench_line_rate_pct,99.94
zinnia_fcle,bench_line_rate_pct_gfc32,90.75
zinnia_fcle,bench_line_rate_pct_mixed,99.65
zinnia_fcle,bench_line_rate_pct_withheld,99.76
zinnia_fcle,bench_min_phase_ps,588
zinnia_fcle,bench_switch_lclk32_cycles,3.5
zinnia_fcle,cell_area_um2,11473.1
zinnia_fcle,core_area_um2,97020.8
zinnia_fcle,die_area_um2,99768.8
zinnia_fcle,die_aspect,1.39354
zinnia_fcle,excepted_endpoints,6672
zinnia_fcle,exceptions,19
zinnia_fcle,hold_slack_ns,0.005028
zinnia_fcle,max_delays_ns,0.888
zinnia_fcle,period_ns,0.888
zinnia_fcle,power_mw,125.081
zinnia_fcle,setup_slack_ns,0.089142
zinnia_fcle,synth_cells,61049
zinnia_fcle,timed_endpoints,110409
zinnia_fcle,wire_length_um,902471
