name,figure,value
fcle_port,bench_line_rate_pct,99.94
fcle_port,bench_line_rate_pct_gfc32,90.75
fcle_port,bench_line_rate_pct_mixed,99.65
fcle_port,bench_line_rate_pct_withheld,99.76
fcle_port,bench_min_phase_ps,588
fcle_port,bench_switch_lclk32_cycles,3.5
fcle_port,cell_area_um2,3374.37
fcle_port,core_area_um2,5440.96
fcle_port,die_area_um2,5767.91
fcle_port,excepted_endpoints,1854
fcle_port,exceptions,27
fcle_port,hold_slack_ns,0.002208
fcle_port,max_delays_ns,9.12
fcle_port,period_ns,0.888
fcle_port,power_mw,10.5308
fcle_port,setup_slack_ns,0.031311
fcle_port,synth_cells,17893
fcle_port,timed_endpoints,29847
fcle_port,wire_length_um,95774.1
zinnia_fcle,bench_line_rate_pct,99.94
zinnia_fcle,bench_line_rate_pct_gfc32,90.75
zinnia_fcle,bench_line_rate_pct_mixed,99.65
zinnia_fcle,bench_line_rate_pct_withheld,99.76
zinnia_fcle,bench_min_phase_ps,588
zinnia_fcle,bench_switch_lclk32_cycles,3.5
zinnia_fcle,cell_area_um2,11502.4
zinnia_fcle,core_area_um2,97020.8
zinnia_fcle,die_area_um2,99768.8
zinnia_fcle,die_aspect,1.39354
zinnia_fcle,excepted_endpoints,6672
zinnia_fcle,exceptions,19
zinnia_fcle,hold_slack_ns,0.005084
zinnia_fcle,max_delays_ns,0.888
zinnia_fcle,period_ns,0.888
zinnia_fcle,power_mw,125.585
zinnia_fcle,setup_slack_ns,0.06521
zinnia_fcle,synth_cells,60951
zinnia_fcle,timed_endpoints,110409
zinnia_fcle,wire_length_um,962981
