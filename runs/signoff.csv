name,figure,value
antalya_bpp,bench_lanes,16
antalya_bpp,bench_latency_cycles,16607
antalya_bpp,bench_slot_cycles,8320
antalya_bpp,cell_area_um2,3678.42
antalya_bpp,core_area_um2,143209
antalya_bpp,die_area_um2,145505
antalya_bpp,excepted_endpoints,32
antalya_bpp,exceptions,8
antalya_bpp,hold_slack_ns,0.001527
antalya_bpp,latency_cycles_at_32_lanes,8303.5
antalya_bpp,max_delays_ns,0.96
antalya_bpp,period_ns,0.96
antalya_bpp,power_mw,111.081
antalya_bpp,setup_slack_ns,0.020721
antalya_bpp,slot_cycles_at_32_lanes,4160
antalya_bpp,synth_cells,13321
antalya_bpp,timed_endpoints,34363
antalya_bpp,wire_length_um,741761
bpp_port,bench_lanes,16
bpp_port,bench_slot_cycles,8320
bpp_port,cell_area_um2,5038.88
bpp_port,core_area_um2,7684.24
bpp_port,die_area_um2,8009.67
bpp_port,excepted_endpoints,1274
bpp_port,exceptions,16
bpp_port,hold_slack_ns,0.005012
bpp_port,max_delays_ns,0.96
bpp_port,period_ns,0.96
bpp_port,power_mw,9.04412
bpp_port,setup_slack_ns,0.00826
bpp_port,synth_cells,26513
bpp_port,timed_endpoints,27490
bpp_port,wire_length_um,147035
