read_db $::env(TOP_BUILD)/floorplan/2_floorplan.odb
set block [ord::get_db_block]

# The chip feeds the top where its M8 straps cross the top's M7 straps. The M8 straps of each net run
# east to west every 40 um, VDD at 20, 60 and 100 um and VSS at 40, 80 and 120 um from the south edge.
puts "# written by flow/antalya_bpp/power_sources.tcl from the top's M7 straps"
puts "\[power\]"
foreach {net heights} {VDD {20 60 100} VSS {40 80 120}} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend centres [format %.3f [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
            }
        }
    }
    set points {}
    foreach x [lsort -real -unique $centres] {
        foreach y $heights {
            lappend points "\[\"M7\", $x, $y.0\]"
        }
    }
    puts "sources.$net = \["
    for {set i 0} {$i < [llength $points]} {incr i 6} {
        puts "    [join [lrange $points $i [expr {$i + 5}]] {, }],"
    }
    puts "\]"
}
