name,figure,value
korhogo_acq,bench_fll_latency_cycles,7
korhogo_acq,bench_record_cycles,512
korhogo_acq,cell_area_um2,1.04067e+06
korhogo_acq,core_area_um2,2.74712e+06
korhogo_acq,die_area_um2,2.89581e+06
korhogo_acq,excepted_endpoints,4
korhogo_acq,exceptions,6
korhogo_acq,hold_slack_ns,0.029929
korhogo_acq,max_delays_ns,7.5
korhogo_acq,period_ns,7.518
korhogo_acq,power_mw,137.463
korhogo_acq,setup_slack_ns,-0.108582
korhogo_acq,synth_cells,62391
korhogo_acq,timed_endpoints,35188
korhogo_acq,wire_length_um,2.84025e+06
