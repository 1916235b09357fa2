name,figure,value
book_slice,bench_latency_slice0,16
book_slice,bench_latency_slice1,16
book_slice,bench_latency_slice2,16
book_slice,bench_latency_slice3,16
book_slice,bench_slice_cycles_per_event,2
book_slice,cell_area_um2,12718.6
book_slice,core_area_um2,35898.9
book_slice,die_area_um2,36009.3
book_slice,excepted_endpoints,0
book_slice,exceptions,4
book_slice,hold_slack_ns,0.005268
book_slice,period_ns,1.111
book_slice,power_mw,102.159
book_slice,setup_slack_ns,0.005035
book_slice,synth_cells,87813
book_slice,timed_endpoints,42156
book_slice,wire_length_um,813882
vauxite_ob,bench_latency_slice0,16
vauxite_ob,bench_latency_slice1,16
vauxite_ob,bench_latency_slice2,16
vauxite_ob,bench_latency_slice3,16
vauxite_ob,bench_slice_cycles_per_event,2
vauxite_ob,cell_area_um2,7370.6
vauxite_ob,core_area_um2,163582
vauxite_ob,die_area_um2,163704
vauxite_ob,excepted_endpoints,324
vauxite_ob,exceptions,18
vauxite_ob,hold_slack_ns,0.000384
vauxite_ob,max_delays_ns,7.111
vauxite_ob,period_ns,1.111
vauxite_ob,power_mw,418.434
vauxite_ob,setup_slack_ns,0.036077
vauxite_ob,synth_cells,37681
vauxite_ob,timed_endpoints,50952
vauxite_ob,wire_length_um,440778
