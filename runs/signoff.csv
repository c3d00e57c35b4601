name,figure,value
korhogo_acq,bench_fll_latency_cycles,7
korhogo_acq,bench_record_cycles,512
korhogo_acq,cell_area_um2,998760
korhogo_acq,core_area_um2,2.74712e+06
korhogo_acq,die_area_um2,2.89581e+06
korhogo_acq,excepted_endpoints,4
korhogo_acq,exceptions,6
korhogo_acq,hold_slack_ns,0.057643
korhogo_acq,max_delays_ns,7.5
korhogo_acq,period_ns,7.518
korhogo_acq,power_mw,122.585
korhogo_acq,setup_slack_ns,0.4342
korhogo_acq,synth_cells,62391
korhogo_acq,timed_endpoints,35188
korhogo_acq,wire_length_um,2.67168e+06
korhogo_acq_flight,bench_fll_latency_cycles,7
korhogo_acq_flight,bench_record_cycles,512
korhogo_acq_flight,cell_area_um2,1.00027e+06
korhogo_acq_flight,core_area_um2,2.74712e+06
korhogo_acq_flight,die_area_um2,2.89581e+06
korhogo_acq_flight,excepted_endpoints,4
korhogo_acq_flight,exceptions,6
korhogo_acq_flight,hold_slack_ns,0.050699
korhogo_acq_flight,max_delays_ns,7.5
korhogo_acq_flight,period_ns,7.518
korhogo_acq_flight,power_mw,122.672
korhogo_acq_flight,setup_slack_ns,0.422915
korhogo_acq_flight,synth_cells,62391
korhogo_acq_flight,timed_endpoints,35188
korhogo_acq_flight,wire_length_um,2.67148e+06
