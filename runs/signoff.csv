name,figure,value
cfeb,bench_capture_cycles,55
cfeb,bench_event_cycles,100
cfeb,bench_trigger_latency,10
cfeb,cell_area_um2,477727
cfeb,core_area_um2,2.86313e+06
cfeb,die_area_um2,2.93613e+06
cfeb,excepted_endpoints,178
cfeb,exceptions,13
cfeb,hold_slack_ns,0.083304
cfeb,max_delays_ns,62.475
cfeb,period_ns,12.475
cfeb,power_mw,116.813
cfeb,setup_slack_ns,0.975875
cfeb,synth_cells,29984
cfeb,timed_endpoints,33368
cfeb,wire_length_um,2.82131e+06
cfeb-eco,bench_capture_cycles,55
cfeb-eco,bench_event_cycles,100
cfeb-eco,bench_trigger_latency,10
cfeb-eco,cell_area_um2,477786
cfeb-eco,core_area_um2,2.86313e+06
cfeb-eco,die_area_um2,2.93613e+06
cfeb-eco,eco_cells,5
cfeb-eco,excepted_endpoints,178
cfeb-eco,exceptions,13
cfeb-eco,hold_slack_ns,0.083304
cfeb-eco,max_delays_ns,62.475
cfeb-eco,period_ns,12.475
cfeb-eco,power_mw,117.193
cfeb-eco,setup_slack_ns,0.981345
cfeb-eco,synth_cells,28991
cfeb-eco,timed_endpoints,33368
cfeb-eco,wire_length_um,2.82332e+06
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
