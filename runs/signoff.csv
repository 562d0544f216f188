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
