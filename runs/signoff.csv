name,figure,value
bank_slice,bench_large_segment_utilization_pct,52.38
bank_slice,bench_single_channel_utilization_pct,49.22
bank_slice,bench_stream_utilization_pct,99.87
bank_slice,cell_area_um2,4158.22
bank_slice,core_area_um2,14693.1
bank_slice,die_area_um2,15065.8
bank_slice,excepted_endpoints,0
bank_slice,exceptions,2
bank_slice,hold_slack_ns,0.000944
bank_slice,period_ns,1.06667
bank_slice,power_mw,24.6382
bank_slice,setup_slack_ns,0.06135
bank_slice,synth_cells,19573
bank_slice,timed_endpoints,28752
bank_slice,wire_length_um,199549
