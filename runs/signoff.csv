name,figure,value
cfeb,bench_capture_cycles,55
cfeb,bench_event_cycles,100
cfeb,bench_trigger_latency,10
cfeb,cell_area_um2,473692
cfeb,clock_register_power_mw,26.7138
cfeb,core_area_um2,2.86313e+06
cfeb,die_area_um2,2.93613e+06
cfeb,excepted_endpoints,174
cfeb,exceptions,13
cfeb,hold_slack_ns,0.043919
cfeb,logic_power_mw,37.8498
cfeb,max_delays_ns,62.475
cfeb,period_ns,12.475
cfeb,power_mw,105.279
cfeb,setup_slack_ns,1.12481
cfeb,synth_cells,28150
cfeb,timed_endpoints,34421
cfeb,wire_length_um,2.82708e+06
cfeb-eco,bench_capture_cycles,55
cfeb-eco,bench_event_cycles,100
cfeb-eco,bench_trigger_latency,10
cfeb-eco,cell_area_um2,473843
cfeb-eco,clock_register_power_mw,26.7702
cfeb-eco,core_area_um2,2.86313e+06
cfeb-eco,die_area_um2,2.93613e+06
cfeb-eco,eco_cells,13
cfeb-eco,excepted_endpoints,174
cfeb-eco,exceptions,13
cfeb-eco,hold_slack_ns,0.04399
cfeb-eco,logic_power_mw,38.1882
cfeb-eco,max_delays_ns,62.475
cfeb-eco,period_ns,12.475
cfeb-eco,power_mw,105.619
cfeb-eco,setup_slack_ns,1.12481
cfeb-eco,synth_cells,28111
cfeb-eco,timed_endpoints,34421
cfeb-eco,wire_length_um,2.83107e+06
cfeb-metal,bench_capture_cycles,55
cfeb-metal,bench_event_cycles,100
cfeb-metal,bench_trigger_latency,10
cfeb-metal,cell_area_um2,473692
cfeb-metal,clock_register_power_mw,26.7707
cfeb-metal,core_area_um2,2.86313e+06
cfeb-metal,die_area_um2,2.93613e+06
cfeb-metal,eco_cells,0
cfeb-metal,excepted_endpoints,174
cfeb-metal,exceptions,13
cfeb-metal,hold_slack_ns,0.043972
cfeb-metal,logic_power_mw,38.1891
cfeb-metal,max_delays_ns,62.475
cfeb-metal,period_ns,12.475
cfeb-metal,power_mw,105.62
cfeb-metal,setup_slack_ns,1.12481
cfeb-metal,synth_cells,28111
cfeb-metal,timed_endpoints,34421
cfeb-metal,wire_length_um,2.83248e+06
