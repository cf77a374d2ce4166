read_db $::env(TOP_BUILD)/place/3_place.odb

# macros and the placement density of the cells, which are too small to draw at this scale; the power
# grid would hide both
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement rebuild
save_image -area $area -width 1600 [file normalize runs/antalya_bpp_place.png]
exit
