read_db $::env(TOP_BUILD)/cts/4_cts.odb

# global route as route.tcl runs it, kept with its overflow for the picture
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M5-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) 0.1
global_route -congestion_iterations 1 -allow_congestion

# macros and the routing congestion of the horizontal layers, without the power grid
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Routing Direction horizontal
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -width 1600 [file normalize runs/antalya_bpp_route.png]
exit
