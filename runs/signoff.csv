name,figure,value
korhogo_acq,bench_fll_latency_cycles,7
korhogo_acq,bench_record_cycles,512
korhogo_acq,cell_area_um2,1.0227e+06
korhogo_acq,core_area_um2,2.74712e+06
korhogo_acq,die_area_um2,2.89581e+06
korhogo_acq,excepted_endpoints,4
korhogo_acq,exceptions,6
korhogo_acq,hold_slack_ns,0.057429
korhogo_acq,max_delays_ns,7.5
korhogo_acq,period_ns,7.518
korhogo_acq,power_mw,120.737
korhogo_acq,setup_slack_ns,0.374135
korhogo_acq,synth_cells,62976
korhogo_acq,timed_endpoints,35618
korhogo_acq,wire_length_um,2.76257e+06
korhogo_acq_flight,bench_fll_latency_cycles,7
korhogo_acq_flight,bench_record_cycles,512
korhogo_acq_flight,cell_area_um2,1.02413e+06
korhogo_acq_flight,core_area_um2,2.74712e+06
korhogo_acq_flight,die_area_um2,2.89581e+06
korhogo_acq_flight,excepted_endpoints,4
korhogo_acq_flight,exceptions,6
korhogo_acq_flight,hold_slack_ns,0.052295
korhogo_acq_flight,max_delays_ns,7.5
korhogo_acq_flight,period_ns,7.518
korhogo_acq_flight,power_mw,120.794
korhogo_acq_flight,setup_slack_ns,0.378515
korhogo_acq_flight,synth_cells,62976
korhogo_acq_flight,timed_endpoints,35618
korhogo_acq_flight,wire_length_um,2.76293e+06
korhogo_acq_flight_b,bench_fll_latency_cycles,7
korhogo_acq_flight_b,bench_record_cycles,512
korhogo_acq_flight_b,cell_area_um2,1.02413e+06
korhogo_acq_flight_b,core_area_um2,2.74712e+06
korhogo_acq_flight_b,die_area_um2,2.89581e+06
korhogo_acq_flight_b,excepted_endpoints,4
korhogo_acq_flight_b,exceptions,6
korhogo_acq_flight_b,hold_slack_ns,0.052578
korhogo_acq_flight_b,max_delays_ns,7.5
korhogo_acq_flight_b,period_ns,7.518
korhogo_acq_flight_b,power_mw,120.816
korhogo_acq_flight_b,setup_slack_ns,0.377862
korhogo_acq_flight_b,synth_cells,63263
korhogo_acq_flight_b,timed_endpoints,35638
korhogo_acq_flight_b,wire_length_um,2.77112e+06
