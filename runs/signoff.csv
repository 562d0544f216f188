name,figure,value
rlw_engine,bench_row_cycles,512
rlw_engine,bench_underruns,0
rlw_engine,cell_area_um2,746816
rlw_engine,core_area_um2,2.73088e+06
rlw_engine,core_aspect,1.49962
rlw_engine,die_area_um2,2.78243e+06
rlw_engine,excepted_endpoints,910
rlw_engine,exceptions,27
rlw_engine,hold_slack_ns,0.041157
rlw_engine,max_delays_ns,8.6
rlw_engine,period_ns,8.695
rlw_engine,power_mw,23.6121
rlw_engine,setup_slack_ns,0.62966
rlw_engine,synth_cells,46012
rlw_engine,timed_endpoints,28120
rlw_engine,wire_length_um,2.63541e+06
rlw_engine_125,bench_row_cycles,512
rlw_engine_125,bench_underruns,0
rlw_engine_125,cell_area_um2,742576
rlw_engine_125,core_area_um2,2.73088e+06
rlw_engine_125,core_aspect,1.49962
rlw_engine_125,die_area_um2,2.78243e+06
rlw_engine_125,excepted_endpoints,910
rlw_engine_125,exceptions,27
rlw_engine_125,hold_slack_ns,0.032568
rlw_engine_125,max_delays_ns,7.9
rlw_engine_125,period_ns,8
rlw_engine_125,power_mw,24.1134
rlw_engine_125,setup_slack_ns,0.063763
rlw_engine_125,synth_cells,46300
rlw_engine_125,timed_endpoints,28119
rlw_engine_125,wire_length_um,2.6185e+06
rlw_engine_eco,bench_row_cycles,512
rlw_engine_eco,bench_underruns,0
rlw_engine_eco,cell_area_um2,748578
rlw_engine_eco,core_area_um2,2.73088e+06
rlw_engine_eco,core_aspect,1.49962
rlw_engine_eco,die_area_um2,2.78243e+06
rlw_engine_eco,excepted_endpoints,936
rlw_engine_eco,exceptions,27
rlw_engine_eco,hold_slack_ns,0.05138
rlw_engine_eco,max_delays_ns,8.6
rlw_engine_eco,period_ns,8.695
rlw_engine_eco,power_mw,23.6226
rlw_engine_eco,setup_slack_ns,0.62966
rlw_engine_eco,synth_cells,46300
rlw_engine_eco,timed_endpoints,28138
rlw_engine_eco,wire_length_um,2.64883e+06
