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
ctb_top,bench_cycles,27012
ctb_top,bench_line_rate_gbps,400
ctb_top,bench_steady_percent,72.3
ctb_top,cell_area_um2,7540.83
ctb_top,core_area_um2,118747
ctb_top,die_area_um2,124750
ctb_top,excepted_endpoints,1382
ctb_top,exceptions,16
ctb_top,hold_slack_ns,-0.122203
ctb_top,max_delays_ns,1
ctb_top,period_ns,1
ctb_top,power_mw,224.811
ctb_top,setup_slack_ns,-0.08162
ctb_top,synth_cells,39660
ctb_top,timed_endpoints,45207
ctb_top,wire_length_um,739997
