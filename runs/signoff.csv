name,figure,value
ctb_port,bench_cycles,28111
ctb_port,bench_line_rate_gbps,400
ctb_port,bench_steady_percent,69.5
ctb_port,cell_area_um2,4330.22
ctb_port,core_area_um2,8092.95
ctb_port,die_area_um2,8510.05
ctb_port,excepted_endpoints,376
ctb_port,exceptions,12
ctb_port,hold_slack_ns,0.010032
ctb_port,max_delays_ns,1
ctb_port,period_ns,1
ctb_port,power_mw,22.9733
ctb_port,setup_slack_ns,0.03205
ctb_port,synth_cells,16285
ctb_port,timed_endpoints,28683
ctb_port,wire_length_um,270607
ctb_top,bench_cycles,28111
ctb_top,bench_line_rate_gbps,400
ctb_top,bench_steady_percent,69.5
ctb_top,cell_area_um2,6471.99
ctb_top,core_area_um2,118747
ctb_top,die_area_um2,124750
ctb_top,excepted_endpoints,1546
ctb_top,exceptions,16
ctb_top,hold_slack_ns,-0.050731
ctb_top,max_delays_ns,1
ctb_top,period_ns,1
ctb_top,power_mw,204.018
ctb_top,setup_slack_ns,0.022706
ctb_top,synth_cells,30277
ctb_top,timed_endpoints,45715
ctb_top,wire_length_um,582236
