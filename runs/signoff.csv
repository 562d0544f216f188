name,figure,value
rlw_engine,bench_row_cycles,512
rlw_engine,bench_underruns,0
rlw_engine,cell_area_um2,743768
rlw_engine,core_area_um2,2.73088e+06
rlw_engine,core_aspect,1.49962
rlw_engine,die_area_um2,2.78243e+06
rlw_engine,excepted_endpoints,848
rlw_engine,exceptions,28
rlw_engine,hold_slack_ns,0.038336
rlw_engine,max_delays_ns,14.1
rlw_engine,period_ns,8.695
rlw_engine,power_mw,23.0724
rlw_engine,setup_slack_ns,0.587218
rlw_engine,synth_cells,46027
rlw_engine,timed_endpoints,28093
rlw_engine,wire_length_um,2.58348e+06
rlw_engine_125,bench_row_cycles,512
rlw_engine_125,bench_underruns,0
rlw_engine_125,cell_area_um2,746939
rlw_engine_125,core_area_um2,2.73088e+06
rlw_engine_125,core_aspect,1.49962
rlw_engine_125,die_area_um2,2.78243e+06
rlw_engine_125,excepted_endpoints,848
rlw_engine_125,exceptions,28
rlw_engine_125,hold_slack_ns,0.020045
rlw_engine_125,max_delays_ns,11.4
rlw_engine_125,period_ns,8
rlw_engine_125,power_mw,23.6707
rlw_engine_125,setup_slack_ns,0.061163
rlw_engine_125,synth_cells,46045
rlw_engine_125,timed_endpoints,28100
rlw_engine_125,wire_length_um,2.6202e+06
rlw_engine_eco,bench_row_cycles,512
rlw_engine_eco,bench_underruns,0
rlw_engine_eco,cell_area_um2,745642
rlw_engine_eco,core_area_um2,2.73088e+06
rlw_engine_eco,core_aspect,1.49962
rlw_engine_eco,die_area_um2,2.78243e+06
rlw_engine_eco,excepted_endpoints,850
rlw_engine_eco,exceptions,28
rlw_engine_eco,hold_slack_ns,0.043066
rlw_engine_eco,max_delays_ns,14.1
rlw_engine_eco,period_ns,8.695
rlw_engine_eco,power_mw,23.0785
rlw_engine_eco,setup_slack_ns,0.587361
rlw_engine_eco,synth_cells,46045
rlw_engine_eco,timed_endpoints,28099
rlw_engine_eco,wire_length_um,2.59735e+06
