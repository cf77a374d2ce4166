name,figure,value
antalya_bpp,bench_lanes,16
antalya_bpp,bench_latency_cycles,16607
antalya_bpp,bench_slot_cycles,8320
antalya_bpp,cell_area_um2,3652
antalya_bpp,core_area_um2,143209
antalya_bpp,die_area_um2,145505
antalya_bpp,excepted_endpoints,32
antalya_bpp,exceptions,8
antalya_bpp,hold_slack_ns,0.004652
antalya_bpp,latency_cycles_at_32_lanes,8303.5
antalya_bpp,max_delays_ns,0.96
antalya_bpp,period_ns,0.96
antalya_bpp,power_mw,110.88
antalya_bpp,setup_slack_ns,0.012434
antalya_bpp,slot_cycles_at_32_lanes,4160
antalya_bpp,synth_cells,13321
antalya_bpp,timed_endpoints,34363
antalya_bpp,wire_length_um,740778
bpp_port,bench_lanes,16
bpp_port,bench_slot_cycles,8320
bpp_port,cell_area_um2,4711.56
bpp_port,core_area_um2,7684.24
bpp_port,die_area_um2,8009.67
bpp_port,excepted_endpoints,1274
bpp_port,exceptions,16
bpp_port,hold_slack_ns,0.00526
bpp_port,max_delays_ns,0.96
bpp_port,period_ns,0.96
bpp_port,power_mw,9.02525
bpp_port,setup_slack_ns,0.005773
bpp_port,synth_cells,26513
bpp_port,timed_endpoints,27490
bpp_port,wire_length_um,150561
