name,figure,value
dorado_chan,bench_load_from_ns,252389
dorado_chan,bench_load_to_ns,452373
dorado_chan,bench_mbist_cycles,20875
dorado_chan,bench_mbist_from_ns,5973.6
dorado_chan,bench_mbist_to_ns,199823
dorado_chan,bench_out_msps,48.0036
dorado_chan,cell_area_um2,310685
dorado_chan,core_area_um2,1.95511e+06
dorado_chan,die_area_um2,2.01867e+06
dorado_chan,excepted_endpoints,12
dorado_chan,exceptions,12
dorado_chan,hold_slack_ns,0.034596
dorado_chan,max_delays_ns,9.708
dorado_chan,period_ns,9.708
dorado_chan,power_mw,26.4378
dorado_chan,setup_slack_ns,0.344565
dorado_chan,synth_cells,20866
dorado_chan,timed_endpoints,25540
dorado_chan,wire_length_um,1.31496e+06
dorado_chan-mbist,bench_load_from_ns,252389
dorado_chan-mbist,bench_load_to_ns,452373
dorado_chan-mbist,bench_mbist_cycles,20875
dorado_chan-mbist,bench_mbist_from_ns,5973.6
dorado_chan-mbist,bench_mbist_to_ns,199823
dorado_chan-mbist,bench_out_msps,48.0036
dorado_chan-mbist,cell_area_um2,310685
dorado_chan-mbist,core_area_um2,1.95511e+06
dorado_chan-mbist,die_area_um2,2.01867e+06
dorado_chan-mbist,excepted_endpoints,12
dorado_chan-mbist,exceptions,12
dorado_chan-mbist,hold_slack_ns,0.034596
dorado_chan-mbist,max_delays_ns,9.708
dorado_chan-mbist,period_ns,9.708
dorado_chan-mbist,power_mw,24.1579
dorado_chan-mbist,setup_slack_ns,0.344565
dorado_chan-mbist,synth_cells,20866
dorado_chan-mbist,timed_endpoints,25540
dorado_chan-mbist,wire_length_um,1.31496e+06
dorado_chan_eco,bench_load_from_ns,252389
dorado_chan_eco,bench_load_to_ns,452373
dorado_chan_eco,bench_mbist_cycles,20875
dorado_chan_eco,bench_mbist_from_ns,5973.6
dorado_chan_eco,bench_mbist_to_ns,199823
dorado_chan_eco,bench_out_msps,48.0036
dorado_chan_eco,cell_area_um2,329653
dorado_chan_eco,core_area_um2,1.95511e+06
dorado_chan_eco,die_area_um2,2.01867e+06
dorado_chan_eco,excepted_endpoints,12
dorado_chan_eco,exceptions,12
dorado_chan_eco,hold_slack_ns,0.05723
dorado_chan_eco,max_delays_ns,9.708
dorado_chan_eco,period_ns,9.708
dorado_chan_eco,power_mw,25.8196
dorado_chan_eco,setup_slack_ns,0.253315
dorado_chan_eco,synth_cells,21357
dorado_chan_eco,timed_endpoints,27898
dorado_chan_eco,wire_length_um,1.48393e+06
dorado_chan_eco-mbist,bench_load_from_ns,252389
dorado_chan_eco-mbist,bench_load_to_ns,452373
dorado_chan_eco-mbist,bench_mbist_cycles,20875
dorado_chan_eco-mbist,bench_mbist_from_ns,5973.6
dorado_chan_eco-mbist,bench_mbist_to_ns,199823
dorado_chan_eco-mbist,bench_out_msps,48.0036
dorado_chan_eco-mbist,cell_area_um2,329653
dorado_chan_eco-mbist,core_area_um2,1.95511e+06
dorado_chan_eco-mbist,die_area_um2,2.01867e+06
dorado_chan_eco-mbist,excepted_endpoints,12
dorado_chan_eco-mbist,exceptions,12
dorado_chan_eco-mbist,hold_slack_ns,0.05723
dorado_chan_eco-mbist,max_delays_ns,9.708
dorado_chan_eco-mbist,period_ns,9.708
dorado_chan_eco-mbist,power_mw,23.4777
dorado_chan_eco-mbist,setup_slack_ns,0.253315
dorado_chan_eco-mbist,synth_cells,21357
dorado_chan_eco-mbist,timed_endpoints,27898
dorado_chan_eco-mbist,wire_length_um,1.48393e+06
dorado_exc,bench_load_from_ns,252389
dorado_exc,bench_load_to_ns,452373
dorado_exc,bench_mbist_cycles,20875
dorado_exc,bench_mbist_from_ns,5973.6
dorado_exc,bench_mbist_to_ns,199823
dorado_exc,bench_out_msps,48.0036
dorado_exc,cell_area_um2,360969
dorado_exc,core_area_um2,1.06683e+07
dorado_exc,die_area_um2,1.08637e+07
dorado_exc,excepted_endpoints,832
dorado_exc,exceptions,17
dorado_exc,hold_slack_ns,0.064104
dorado_exc,max_delays_ns,14.562
dorado_exc,period_ns,9.708
dorado_exc,power_mw,132.131
dorado_exc,setup_slack_ns,0.186842
dorado_exc,synth_cells,16058
dorado_exc,timed_endpoints,31568
dorado_exc,wire_length_um,1.83869e+06
dorado_exc_eco,bench_load_from_ns,252389
dorado_exc_eco,bench_load_to_ns,452373
dorado_exc_eco,bench_mbist_cycles,20875
dorado_exc_eco,bench_mbist_from_ns,5973.6
dorado_exc_eco,bench_mbist_to_ns,199823
dorado_exc_eco,bench_out_msps,48.0036
dorado_exc_eco,cell_area_um2,362312
dorado_exc_eco,core_area_um2,1.06683e+07
dorado_exc_eco,die_area_um2,1.08637e+07
dorado_exc_eco,excepted_endpoints,832
dorado_exc_eco,exceptions,17
dorado_exc_eco,hold_slack_ns,0.043117
dorado_exc_eco,max_delays_ns,14.562
dorado_exc_eco,period_ns,9.708
dorado_exc_eco,power_mw,129.668
dorado_exc_eco,setup_slack_ns,0.179563
dorado_exc_eco,synth_cells,16058
dorado_exc_eco,timed_endpoints,31568
dorado_exc_eco,wire_length_um,1.83851e+06
