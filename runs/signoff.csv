name,figure,value
cfeb,bench_capture_cycles,55
cfeb,bench_event_cycles,100
cfeb,bench_trigger_latency,10
cfeb,cell_area_um2,467485
cfeb,clock_register_power_mw,26.0877
cfeb,core_area_um2,2.86313e+06
cfeb,die_area_um2,2.93613e+06
cfeb,excepted_endpoints,174
cfeb,exceptions,13
cfeb,hold_slack_ns,0.082855
cfeb,logic_power_mw,37.1522
cfeb,max_delays_ns,62.475
cfeb,period_ns,12.475
cfeb,power_mw,104.582
cfeb,setup_slack_ns,1.03592
cfeb,synth_cells,28338
cfeb,timed_endpoints,34175
cfeb,wire_length_um,2.82198e+06
cfeb-eco,bench_capture_cycles,55
cfeb-eco,bench_event_cycles,100
cfeb-eco,bench_trigger_latency,10
cfeb-eco,cell_area_um2,467651
cfeb-eco,clock_register_power_mw,26.1442
cfeb-eco,core_area_um2,2.86313e+06
cfeb-eco,die_area_um2,2.93613e+06
cfeb-eco,eco_cells,16
cfeb-eco,excepted_endpoints,174
cfeb-eco,exceptions,13
cfeb-eco,hold_slack_ns,0.082854
cfeb-eco,logic_power_mw,37.5066
cfeb-eco,max_delays_ns,62.475
cfeb-eco,period_ns,12.475
cfeb-eco,power_mw,104.938
cfeb-eco,setup_slack_ns,1.03592
cfeb-eco,synth_cells,27624
cfeb-eco,timed_endpoints,34175
cfeb-eco,wire_length_um,2.8266e+06
cfeb-metal,bench_capture_cycles,55
cfeb-metal,bench_event_cycles,100
cfeb-metal,bench_trigger_latency,10
cfeb-metal,cell_area_um2,477727
cfeb-metal,core_area_um2,2.86313e+06
cfeb-metal,die_area_um2,2.93613e+06
cfeb-metal,eco_cells,0
cfeb-metal,excepted_endpoints,178
cfeb-metal,exceptions,13
cfeb-metal,hold_slack_ns,0.083304
cfeb-metal,max_delays_ns,62.475
cfeb-metal,period_ns,12.475
cfeb-metal,power_mw,117.192
cfeb-metal,setup_slack_ns,0.983676
cfeb-metal,synth_cells,28991
cfeb-metal,timed_endpoints,33368
cfeb-metal,wire_length_um,2.82328e+06
