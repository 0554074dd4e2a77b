name,figure,value
dorado_chan,bench_load_from_ns,252389
dorado_chan,bench_load_to_ns,452373
dorado_chan,bench_mbist_cycles,20875
dorado_chan,bench_mbist_from_ns,5973.6
dorado_chan,bench_mbist_to_ns,199823
dorado_chan,bench_out_msps,48.0036
dorado_chan,cell_area_um2,328909
dorado_chan,core_area_um2,1.90274e+06
dorado_chan,die_area_um2,1.9656e+06
dorado_chan,excepted_endpoints,12
dorado_chan,exceptions,14
dorado_chan,hold_slack_ns,0.01809
dorado_chan,max_delays_ns,9.708
dorado_chan,period_ns,9.708
dorado_chan,power_mw,30.5068
dorado_chan,setup_slack_ns,0.279841
dorado_chan,synth_cells,20866
dorado_chan,timed_endpoints,22186
dorado_chan,wire_length_um,1.41558e+06
dorado_exc,bench_load_from_ns,252389
dorado_exc,bench_load_to_ns,452373
dorado_exc,bench_mbist_cycles,20875
dorado_exc,bench_mbist_from_ns,5973.6
dorado_exc,bench_mbist_to_ns,199823
dorado_exc,bench_out_msps,48.0036
dorado_exc,cell_area_um2,371061
dorado_exc,core_area_um2,1.01774e+07
dorado_exc,die_area_um2,1.0368e+07
dorado_exc,excepted_endpoints,812
dorado_exc,exceptions,18
dorado_exc,hold_slack_ns,0.030651
dorado_exc,max_delays_ns,9.708
dorado_exc,period_ns,9.708
dorado_exc,power_mw,142.171
dorado_exc,setup_slack_ns,0.21482
dorado_exc,synth_cells,16058
dorado_exc,timed_endpoints,27300
dorado_exc,wire_length_um,1.7515e+06
