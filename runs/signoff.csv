name,figure,value
cfeb,bench_capture_cycles,55
cfeb,bench_event_cycles,100
cfeb,bench_trigger_latency,10
cfeb,cell_area_um2,467981
cfeb,clock_register_power_mw,26.2614
cfeb,core_area_um2,2.86313e+06
cfeb,die_area_um2,2.93613e+06
cfeb,excepted_endpoints,174
cfeb,exceptions,13
cfeb,hold_slack_ns,0.063267
cfeb,logic_power_mw,37.3268
cfeb,max_delays_ns,62.475
cfeb,period_ns,12.475
cfeb,power_mw,104.757
cfeb,setup_slack_ns,1.03591
cfeb,synth_cells,28338
cfeb,timed_endpoints,34175
cfeb,wire_length_um,2.823e+06
cfeb-eco,bench_capture_cycles,55
cfeb-eco,bench_event_cycles,100
cfeb-eco,bench_trigger_latency,10
cfeb-eco,cell_area_um2,468150
cfeb-eco,clock_register_power_mw,26.3178
cfeb-eco,core_area_um2,2.86313e+06
cfeb-eco,die_area_um2,2.93613e+06
cfeb-eco,eco_cells,16
cfeb-eco,excepted_endpoints,174
cfeb-eco,exceptions,13
cfeb-eco,hold_slack_ns,0.063297
cfeb-eco,logic_power_mw,37.681
cfeb-eco,max_delays_ns,62.475
cfeb-eco,period_ns,12.475
cfeb-eco,power_mw,105.113
cfeb-eco,setup_slack_ns,1.03591
cfeb-eco,synth_cells,27624
cfeb-eco,timed_endpoints,34175
cfeb-eco,wire_length_um,2.82758e+06
cfeb-metal,bench_capture_cycles,55
cfeb-metal,bench_event_cycles,100
cfeb-metal,bench_trigger_latency,10
cfeb-metal,cell_area_um2,467981
cfeb-metal,clock_register_power_mw,26.3174
cfeb-metal,core_area_um2,2.86313e+06
cfeb-metal,die_area_um2,2.93613e+06
cfeb-metal,eco_cells,0
cfeb-metal,excepted_endpoints,174
cfeb-metal,exceptions,13
cfeb-metal,hold_slack_ns,0.063825
cfeb-metal,logic_power_mw,37.6831
cfeb-metal,max_delays_ns,62.475
cfeb-metal,period_ns,12.475
cfeb-metal,power_mw,105.115
cfeb-metal,setup_slack_ns,1.03591
cfeb-metal,synth_cells,27624
cfeb-metal,timed_endpoints,34175
cfeb-metal,wire_length_um,2.83177e+06
