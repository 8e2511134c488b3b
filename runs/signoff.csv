name,figure,value
dsr_slice,bench_ingress_gbps,460.8
dsr_slice,bench_latency_cycles,16
dsr_slice,bench_release_gbps,460.8
dsr_slice,cell_area_um2,11638.6
dsr_slice,core_area_um2,29859.8
dsr_slice,die_area_um2,30611
dsr_slice,excepted_endpoints,0
dsr_slice,exceptions,2
dsr_slice,hold_slack_ns,0.008115
dsr_slice,period_ns,1.111
dsr_slice,power_mw,86.9063
dsr_slice,setup_slack_ns,0.01221
dsr_slice,synth_cells,64432
dsr_slice,timed_endpoints,67666
dsr_slice,wire_length_um,646984
dsr_top,bench_ingress_gbps,460.8
dsr_top,bench_latency_cycles,16
dsr_top,bench_release_gbps,460.8
dsr_top,cell_area_um2,8691.27
dsr_top,core_area_um2,359382
dsr_top,die_area_um2,362135
dsr_top,excepted_endpoints,1274
dsr_top,exceptions,12
dsr_top,hold_slack_ns,0.005383
dsr_top,max_delays_ns,14.333
dsr_top,period_ns,1.111
dsr_top,power_mw,747.626
dsr_top,setup_slack_ns,0.015545
dsr_top,synth_cells,31277
dsr_top,timed_endpoints,55723
dsr_top,wire_length_um,2.28276e+06
dsr_top_revb,bench_ingress_gbps,460.8
dsr_top_revb,bench_latency_cycles,16
dsr_top_revb,bench_release_gbps,460.8
dsr_top_revb,cell_area_um2,8990.12
dsr_top_revb,core_area_um2,359382
dsr_top_revb,die_area_um2,362135
dsr_top_revb,excepted_endpoints,1274
dsr_top_revb,exceptions,12
dsr_top_revb,hold_slack_ns,-0.00839
dsr_top_revb,max_delays_ns,14.333
dsr_top_revb,period_ns,1.111
dsr_top_revb,power_mw,751.743
dsr_top_revb,revb_cells_added_or_resized,1262
dsr_top_revb,setup_slack_ns,-0.097905
dsr_top_revb,synth_cells,31277
dsr_top_revb,timed_endpoints,55723
dsr_top_revb,wire_length_um,2.45542e+06
