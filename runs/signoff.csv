name,figure,value
wmb_port,bench_backlog_egress_gbps,6.8
wmb_port,bench_backlog_ingress_gbps,6.8
wmb_port,bench_ingress_gbps,6.8
wmb_port,bench_stream_egress_gbps,6.8
wmb_port,bench_stream_ingress_gbps,6.8
wmb_port,cell_area_um2,3575.22
wmb_port,core_area_um2,9795.89
wmb_port,die_area_um2,10240.1
wmb_port,excepted_endpoints,424
wmb_port,exceptions,20
wmb_port,hold_slack_ns,0.008575
wmb_port,max_delays_ns,13.676
wmb_port,period_ns,1.176
wmb_port,power_mw,70.7414
wmb_port,setup_slack_ns,0.051226
wmb_port,synth_cells,17110
wmb_port,timed_endpoints,26466
wmb_port,wire_length_um,172138
wmb_top,bench_d2h_gbps,54.4
wmb_top,cell_area_um2,10003.8
wmb_top,core_area_um2,142549
wmb_top,die_area_um2,145839
wmb_top,excepted_endpoints,198
wmb_top,exceptions,21
wmb_top,hold_slack_ns,0.008837
wmb_top,max_delays_ns,15.476
wmb_top,period_ns,1.176
wmb_top,power_mw,620.944
wmb_top,setup_slack_ns,0.067823
wmb_top,synth_cells,40959
wmb_top,timed_endpoints,51048
wmb_top,wire_length_um,1.44001e+06
