name,figure,value
cfeb,bench_capture_cycles,55
cfeb,bench_event_cycles,100
cfeb,bench_trigger_latency,10
cfeb,cell_area_um2,471214
cfeb,clock_register_power_mw,26.9688
cfeb,core_area_um2,2.86313e+06
cfeb,die_area_um2,2.93613e+06
cfeb,excepted_endpoints,174
cfeb,exceptions,13
cfeb,hold_slack_ns,0.08144
cfeb,logic_power_mw,37.9822
cfeb,max_delays_ns,62.475
cfeb,period_ns,12.475
cfeb,power_mw,105.413
cfeb,setup_slack_ns,1.11957
cfeb,synth_cells,28150
cfeb,timed_endpoints,34421
cfeb,wire_length_um,2.81658e+06
cfeb-eco,bench_capture_cycles,55
cfeb-eco,bench_event_cycles,100
cfeb-eco,bench_trigger_latency,10
cfeb-eco,cell_area_um2,471342
cfeb-eco,clock_register_power_mw,27.0248
cfeb-eco,core_area_um2,2.86313e+06
cfeb-eco,die_area_um2,2.93613e+06
cfeb-eco,eco_cells,11
cfeb-eco,excepted_endpoints,174
cfeb-eco,exceptions,13
cfeb-eco,hold_slack_ns,0.081484
cfeb-eco,logic_power_mw,38.3194
cfeb-eco,max_delays_ns,62.475
cfeb-eco,period_ns,12.475
cfeb-eco,power_mw,105.752
cfeb-eco,setup_slack_ns,1.11957
cfeb-eco,synth_cells,28111
cfeb-eco,timed_endpoints,34421
cfeb-eco,wire_length_um,2.82101e+06
cfeb-metal,bench_capture_cycles,55
cfeb-metal,bench_event_cycles,100
cfeb-metal,bench_trigger_latency,10
cfeb-metal,cell_area_um2,471214
cfeb-metal,clock_register_power_mw,27.027
cfeb-metal,core_area_um2,2.86313e+06
cfeb-metal,die_area_um2,2.93613e+06
cfeb-metal,eco_cells,0
cfeb-metal,excepted_endpoints,174
cfeb-metal,exceptions,13
cfeb-metal,hold_slack_ns,0.081551
cfeb-metal,logic_power_mw,38.3229
cfeb-metal,max_delays_ns,62.475
cfeb-metal,period_ns,12.475
cfeb-metal,power_mw,105.755
cfeb-metal,setup_slack_ns,1.11957
cfeb-metal,synth_cells,28111
cfeb-metal,timed_endpoints,34421
cfeb-metal,wire_length_um,2.82284e+06
