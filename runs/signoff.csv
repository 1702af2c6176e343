name,figure,value
ctb_port,bench_cycles,28661
ctb_port,bench_line_rate_gbps,400
ctb_port,bench_steady_percent,68.2
ctb_port,cell_area_um2,4327.65
ctb_port,core_area_um2,8092.95
ctb_port,die_area_um2,8510.05
ctb_port,excepted_endpoints,374
ctb_port,exceptions,12
ctb_port,hold_slack_ns,0.00029
ctb_port,max_delays_ns,1
ctb_port,period_ns,1
ctb_port,power_mw,22.8762
ctb_port,setup_slack_ns,0.020127
ctb_port,synth_cells,16286
ctb_port,timed_endpoints,28679
ctb_port,wire_length_um,269836
ctb_top,bench_cycles,28661
ctb_top,bench_line_rate_gbps,400
ctb_top,bench_steady_percent,68.2
ctb_top,cell_area_um2,6328.16
ctb_top,core_area_um2,118747
ctb_top,die_area_um2,124750
ctb_top,excepted_endpoints,1502
ctb_top,exceptions,24
ctb_top,hold_slack_ns,-0.038761
ctb_top,max_delays_ns,1.9
ctb_top,period_ns,1
ctb_top,power_mw,202.626
ctb_top,setup_slack_ns,0
ctb_top,synth_cells,29957
ctb_top,timed_endpoints,45477
ctb_top,wire_length_um,583918
