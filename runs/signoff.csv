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
