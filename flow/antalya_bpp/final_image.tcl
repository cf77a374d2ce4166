read_db $::env(TOP_BUILD)/final/6_final.odb

# the GUI stays open after an error, so any error ends the session here
if {[catch {

# the routed top: macros, signal and clock wires; the power grid and the fill would hide them
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 3000 [file normalize $::env(FINAL_IMAGE)]

# the detoured nets that detours.py lists, in a second picture
set detoured {}
set list [open $::env(DETOURS)]
foreach line [split [read $list] "\n"] {
    if {[llength $line] == 3} {
        lappend detoured [lindex $line 2]
    }
}
close $list
puts "final_image: [llength $detoured] detoured nets"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
foreach name $detoured {
    select -type Net -name $name -highlight 0
}
save_image -area $area -width 3000 [file normalize $::env(DETOUR_IMAGE)]
} error]} {
    puts "final_image: $error"
    exit 1
}
exit
