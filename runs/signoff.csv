name,figure,value
cfeb,bench_capture_cycles,55
cfeb,bench_event_cycles,100
cfeb,bench_trigger_latency,10
cfeb,cell_area_um2,446787
cfeb,core_area_um2,2.86313e+06
cfeb,die_area_um2,2.93613e+06
cfeb,excepted_endpoints,174
cfeb,exceptions,13
cfeb,hold_slack_ns,0.081507
cfeb,max_delays_ns,62.475
cfeb,period_ns,12.475
cfeb,power_mw,113.279
cfeb,setup_slack_ns,0.685938
cfeb,synth_cells,29984
cfeb,timed_endpoints,32946
cfeb,wire_length_um,2.74141e+06
cfeb-eco,bench_capture_cycles,55
cfeb-eco,bench_event_cycles,100
cfeb-eco,bench_trigger_latency,10
cfeb-eco,cell_area_um2,446820
cfeb-eco,core_area_um2,2.86313e+06
cfeb-eco,die_area_um2,2.93613e+06
cfeb-eco,eco_cells,4
cfeb-eco,excepted_endpoints,174
cfeb-eco,exceptions,13
cfeb-eco,hold_slack_ns,0.081556
cfeb-eco,max_delays_ns,62.475
cfeb-eco,period_ns,12.475
cfeb-eco,power_mw,113.633
cfeb-eco,setup_slack_ns,0.685641
cfeb-eco,synth_cells,28991
cfeb-eco,timed_endpoints,32946
cfeb-eco,wire_length_um,2.74286e+06
