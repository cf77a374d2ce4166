name,figure,value
bpp_port,bench_lanes,16
bpp_port,bench_slot_cycles,8320
bpp_port,cell_area_um2,5081.42
bpp_port,core_area_um2,7684.24
bpp_port,die_area_um2,8009.67
bpp_port,excepted_endpoints,1274
bpp_port,exceptions,16
bpp_port,hold_slack_ns,0.005109
bpp_port,max_delays_ns,0.96
bpp_port,period_ns,0.96
bpp_port,power_mw,8.6932
bpp_port,setup_slack_ns,0.00516
bpp_port,synth_cells,26513
bpp_port,timed_endpoints,27490
bpp_port,wire_length_um,147712
