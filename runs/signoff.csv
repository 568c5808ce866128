name,figure,value
bank_slice,bench_large_segment_utilization_pct,52.38
bank_slice,bench_single_channel_utilization_pct,49.22
bank_slice,bench_stream_utilization_pct,99.87
bank_slice,cell_area_um2,4229.72
bank_slice,core_area_um2,15823.4
bank_slice,die_area_um2,16210
bank_slice,excepted_endpoints,0
bank_slice,exceptions,1
bank_slice,hold_slack_ns,-0.01307
bank_slice,period_ns,1.06667
bank_slice,power_mw,24.7037
bank_slice,setup_slack_ns,0.045653
bank_slice,synth_cells,19573
bank_slice,timed_endpoints,35679
bank_slice,wire_length_um,208565
bank_slice_b1,bench_large_segment_utilization_pct,52.38
bank_slice_b1,bench_single_channel_utilization_pct,49.22
bank_slice_b1,bench_stream_utilization_pct,99.87
bank_slice_b1,cell_area_um2,4229.72
bank_slice_b1,core_area_um2,15823.4
bank_slice_b1,die_area_um2,16210
bank_slice_b1,excepted_endpoints,0
bank_slice_b1,exceptions,1
bank_slice_b1,hold_slack_ns,0.008628
bank_slice_b1,period_ns,1.06667
bank_slice_b1,power_mw,24.7061
bank_slice_b1,setup_slack_ns,0.045653
bank_slice_b1,synth_cells,19471
bank_slice_b1,timed_endpoints,35689
bank_slice_b1,wire_length_um,209087
bank_slice_c0,bench_large_segment_utilization_pct,52.38
bank_slice_c0,bench_single_channel_utilization_pct,49.22
bank_slice_c0,bench_stream_utilization_pct,99.87
bank_slice_c0,cell_area_um2,4222.27
bank_slice_c0,core_area_um2,15823.4
bank_slice_c0,die_area_um2,16210
bank_slice_c0,excepted_endpoints,0
bank_slice_c0,exceptions,1
bank_slice_c0,hold_slack_ns,0.011082
bank_slice_c0,period_ns,1.06667
bank_slice_c0,power_mw,19.5454
bank_slice_c0,setup_slack_ns,0.042238
bank_slice_c0,synth_cells,19620
bank_slice_c0,timed_endpoints,35719
bank_slice_c0,wire_length_um,211247
formatter,bench_large_segment_utilization_pct,52.38
formatter,bench_single_channel_utilization_pct,49.22
formatter,bench_stream_utilization_pct,99.87
formatter,cell_area_um2,2195
formatter,core_area_um2,9447.55
formatter,die_area_um2,9920.23
formatter,excepted_endpoints,0
formatter,exceptions,1
formatter,hold_slack_ns,0.006785
formatter,period_ns,1.06667
formatter,power_mw,20.9188
formatter,setup_slack_ns,0.096836
formatter,synth_cells,10977
formatter,timed_endpoints,17084
formatter,wire_length_um,182955
formatter_b1,bench_large_segment_utilization_pct,52.38
formatter_b1,bench_single_channel_utilization_pct,49.22
formatter_b1,bench_stream_utilization_pct,99.87
formatter_b1,cell_area_um2,2195
formatter_b1,core_area_um2,9447.55
formatter_b1,die_area_um2,9920.23
formatter_b1,excepted_endpoints,0
formatter_b1,exceptions,1
formatter_b1,hold_slack_ns,0.009038
formatter_b1,period_ns,1.06667
formatter_b1,power_mw,20.9189
formatter_b1,setup_slack_ns,0.096833
formatter_b1,synth_cells,10977
formatter_b1,timed_endpoints,17084
formatter_b1,wire_length_um,182963
readout_top,bench_large_segment_utilization_pct,52.38
readout_top,bench_single_channel_utilization_pct,49.22
readout_top,bench_stream_utilization_pct,99.87
readout_top,cell_area_um2,3826.48
readout_top,core_area_um2,108735
readout_top,die_area_um2,109910
readout_top,excepted_endpoints,0
readout_top,exceptions,3
readout_top,hold_slack_ns,-0.023717
readout_top,period_ns,1.06667
readout_top,power_mw,127.926
readout_top,setup_slack_ns,0.092704
readout_top,synth_cells,14050
readout_top,timed_endpoints,33014
readout_top,wire_length_um,313351
readout_top_b1,bench_large_segment_utilization_pct,52.38
readout_top_b1,bench_single_channel_utilization_pct,49.22
readout_top_b1,bench_stream_utilization_pct,99.87
readout_top_b1,cell_area_um2,3826.48
readout_top_b1,core_area_um2,108735
readout_top_b1,die_area_um2,109910
readout_top_b1,excepted_endpoints,0
readout_top_b1,exceptions,3
readout_top_b1,hold_slack_ns,0.008191
readout_top_b1,period_ns,1.06667
readout_top_b1,power_mw,127.945
readout_top_b1,setup_slack_ns,0.091191
readout_top_b1,synth_cells,13910
readout_top_b1,timed_endpoints,33022
readout_top_b1,wire_length_um,316550
readout_top_c0,bench_large_segment_utilization_pct,52.38
readout_top_c0,bench_single_channel_utilization_pct,49.22
readout_top_c0,bench_stream_utilization_pct,99.87
readout_top_c0,cell_area_um2,3528.33
readout_top_c0,core_area_um2,108735
readout_top_c0,die_area_um2,109910
readout_top_c0,excepted_endpoints,0
readout_top_c0,exceptions,3
readout_top_c0,hold_slack_ns,0.009007
readout_top_c0,period_ns,1.06667
readout_top_c0,power_mw,107.05
readout_top_c0,setup_slack_ns,0.080745
readout_top_c0,synth_cells,13910
readout_top_c0,timed_endpoints,33013
readout_top_c0,wire_length_um,307500
