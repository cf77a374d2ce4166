read_db $::env(TOP_BUILD)/final/6_final.odb

# the routed top: macros, signal and clock wires; the power grid and the fill would hide them
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 3000 [file normalize runs/antalya_bpp_final.png]

# the nets whose wires run more than twice their pins' spread and 40 um further, in a second picture
set block [ord::get_db_block]
set detoured {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set length [$wire getLength]
    if {$length > 2 * $spread + [ord::microns_to_dbu 40]} {
        lappend detoured [$net getName]
    }
}
puts "final_image: [llength $detoured] detoured nets"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
foreach name $detoured {
    select -type Net -name $name -highlight 0
}
save_image -area $area -width 3000 [file normalize runs/antalya_bpp_detours.png]
exit
