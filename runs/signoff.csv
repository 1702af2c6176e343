name,figure,value
ctb_port,bench_cycles,27012
ctb_port,bench_line_rate_gbps,400
ctb_port,bench_steady_percent,72.3
ctb_port,cell_area_um2,4125.34
ctb_port,core_area_um2,8092.95
ctb_port,die_area_um2,8510.05
ctb_port,excepted_endpoints,274
ctb_port,exceptions,12
ctb_port,hold_slack_ns,0.003561
ctb_port,max_delays_ns,1
ctb_port,period_ns,1
ctb_port,power_mw,27.1605
ctb_port,setup_slack_ns,0.018452
ctb_port,synth_cells,16215
ctb_port,timed_endpoints,28587
ctb_port,wire_length_um,260075
