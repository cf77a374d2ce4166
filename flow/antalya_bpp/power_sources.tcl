read_db $::env(TOP_BUILD)/floorplan/2_floorplan.odb
set block [ord::get_db_block]

# The chip feeds the top where its M8 straps cross the top's M7 straps. The M8 straps of each net run
# east to west every 20 um, VDD from 10 um and VSS from 20 um above the south edge, and each joins
# every second M7 strap of its net, 21.6 um apart.
set step 2
puts "# written by flow/antalya_bpp/power_sources.tcl from the top's M7 straps"
puts "\[power\]"
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
dict set heights VDD {}
dict set heights VSS {}
for {set y 10} {$y < $height} {incr y 20} {
    dict lappend heights VDD $y
    if {$y + 10 < $height} {
        dict lappend heights VSS [expr {$y + 10}]
    }
}
dict for {net rows} $heights {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend centres [format %.3f [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
            }
        }
    }
    set points {}
    set strap -1
    foreach x [lsort -real -unique $centres] {
        if {[incr strap] % $step} {
            continue
        }
        foreach y $rows {
            lappend points "\[\"M7\", $x, $y.0\]"
        }
    }
    puts "sources.$net = \["
    for {set i 0} {$i < [llength $points]} {incr i 6} {
        puts "    [join [lrange $points $i [expr {$i + 5}]] {, }],"
    }
    puts "\]"
}
