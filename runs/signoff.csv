name,figure,value
wmb_port,bench_ingress_gbps,6.8
wmb_port,cell_area_um2,3553.71
wmb_port,core_area_um2,9795.89
wmb_port,die_area_um2,10240.1
wmb_port,excepted_endpoints,416
wmb_port,exceptions,18
wmb_port,hold_slack_ns,0.006457
wmb_port,max_delays_ns,14.502
wmb_port,period_ns,1.176
wmb_port,power_mw,70.7158
wmb_port,setup_slack_ns,0.053622
wmb_port,synth_cells,17210
wmb_port,timed_endpoints,26466
wmb_port,wire_length_um,170354
