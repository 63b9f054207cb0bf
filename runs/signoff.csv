name,figure,value
fcle_port,bench_line_rate_pct,99.63
fcle_port,bench_line_rate_pct_gfc32,88.29
fcle_port,bench_line_rate_pct_mixed,99.41
fcle_port,bench_line_rate_pct_withheld,99.38
fcle_port,bench_min_phase_ps,588
fcle_port,bench_short_frame_rate_pct,100
fcle_port,bench_short_frame_rate_pct_gfc32,100
fcle_port,bench_switch_lclk32_cycles,3.5
fcle_port,cell_area_um2,3064.5
fcle_port,core_area_um2,4906.46
fcle_port,die_area_um2,5215.21
fcle_port,excepted_endpoints,1890
fcle_port,exceptions,27
fcle_port,hold_slack_ns,0.002287
fcle_port,max_delays_ns,9.12
fcle_port,period_ns,0.888
fcle_port,power_mw,9.7668
fcle_port,setup_slack_ns,0.026739
fcle_port,synth_cells,15629
fcle_port,timed_endpoints,26665
fcle_port,wire_length_um,86543.8
zinnia_fcle,bench_line_rate_pct,99.63
zinnia_fcle,bench_line_rate_pct_gfc32,88.29
zinnia_fcle,bench_line_rate_pct_mixed,99.41
zinnia_fcle,bench_line_rate_pct_withheld,99.38
zinnia_fcle,bench_min_phase_ps,588
zinnia_fcle,bench_short_frame_rate_pct,100
zinnia_fcle,bench_short_frame_rate_pct_gfc32,100
zinnia_fcle,bench_switch_lclk32_cycles,3.5
zinnia_fcle,cell_area_um2,11597.7
zinnia_fcle,core_area_um2,92933.7
zinnia_fcle,die_area_um2,95623.7
zinnia_fcle,die_aspect,1.39353
zinnia_fcle,excepted_endpoints,5456
zinnia_fcle,exceptions,19
zinnia_fcle,hold_slack_ns,0.004407
zinnia_fcle,max_delays_ns,0.888
zinnia_fcle,period_ns,0.888
zinnia_fcle,power_mw,122.746
zinnia_fcle,setup_slack_ns,0.054024
zinnia_fcle,synth_cells,61592
zinnia_fcle,timed_endpoints,111387
zinnia_fcle,wire_length_um,921931
