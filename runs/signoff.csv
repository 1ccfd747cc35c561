name,figure,value
mouflon_trk,bench_hypothesis_cycles,2304
mouflon_trk,bench_symbol_cycles,2304
mouflon_trk,cell_area_um2,647532
mouflon_trk,core_area_um2,4.2785e+06
mouflon_trk,die_area_um2,4.32479e+06
mouflon_trk,excepted_endpoints,3534
mouflon_trk,exceptions,10
mouflon_trk,hold_slack_ns,0.078474
mouflon_trk,max_delays_ns,93.3105
mouflon_trk,period_ns,12.207
mouflon_trk,power_mw,107.201
mouflon_trk,setup_slack_ns,0.664358
mouflon_trk,synth_cells,42909
mouflon_trk,timed_endpoints,46861
mouflon_trk,wire_length_um,3.44569e+06
mouflon_trk_b,bench_hypothesis_cycles,2304
mouflon_trk_b,bench_symbol_cycles,2304
mouflon_trk_b,cell_area_um2,666552
mouflon_trk_b,core_area_um2,4.2785e+06
mouflon_trk_b,die_area_um2,4.32479e+06
mouflon_trk_b,excepted_endpoints,3532
mouflon_trk_b,exceptions,10
mouflon_trk_b,hold_slack_ns,0.073583
mouflon_trk_b,max_delays_ns,93.3105
mouflon_trk_b,period_ns,12.207
mouflon_trk_b,power_mw,108.938
mouflon_trk_b,setup_slack_ns,0.55356
mouflon_trk_b,synth_cells,42909
mouflon_trk_b,timed_endpoints,46860
mouflon_trk_b,wire_length_um,3.42184e+06
