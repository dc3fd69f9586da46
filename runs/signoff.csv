name,figure,value
rxe_slice,bench_latency_cycles,11
rxe_slice,cell_area_um2,4389.45
rxe_slice,core_area_um2,11976.6
rxe_slice,die_area_um2,12461.4
rxe_slice,excepted_endpoints,0
rxe_slice,exceptions,4
rxe_slice,hold_slack_ns,0.007197
rxe_slice,period_ns,1
rxe_slice,power_mw,31.7644
rxe_slice,setup_slack_ns,0.032489
rxe_slice,synth_cells,31320
rxe_slice,timed_endpoints,18180
rxe_slice,wire_length_um,160730
rxe_slice_a1,bench_latency_cycles,11
rxe_slice_a1,cell_area_um2,4389.45
rxe_slice_a1,core_area_um2,11976.6
rxe_slice_a1,die_area_um2,12461.4
rxe_slice_a1,excepted_endpoints,0
rxe_slice_a1,exceptions,4
rxe_slice_a1,hold_slack_ns,0.007404
rxe_slice_a1,period_ns,1
rxe_slice_a1,power_mw,31.7647
rxe_slice_a1,setup_slack_ns,0.032468
rxe_slice_a1,synth_cells,31314
rxe_slice_a1,timed_endpoints,18180
rxe_slice_a1,wire_length_um,161011
