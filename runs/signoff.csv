name,figure,value
rxe_slice,bench_latency_cycles,11
rxe_slice,cell_area_um2,4390.48
rxe_slice,core_area_um2,11936.9
rxe_slice,die_area_um2,12420.8
rxe_slice,excepted_endpoints,0
rxe_slice,exceptions,4
rxe_slice,hold_slack_ns,0.00907
rxe_slice,period_ns,1
rxe_slice,power_mw,30.652
rxe_slice,setup_slack_ns,0.116534
rxe_slice,synth_cells,31170
rxe_slice,timed_endpoints,18166
rxe_slice,wire_length_um,164352
