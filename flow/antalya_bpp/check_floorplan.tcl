read_db $::env(CHECK_DATABASE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set failures 0

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}
proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}
proc macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# partitions
set ports {}
for {set n 0} {$n < 8} {incr n} {
    lappend ports [$block findInst u_port$n]
}
set port_bottom [[[lindex $ports 0] getBBox] yMin]
set port_top [[[lindex $ports 0] getBBox] yMax]
for {set n 0} {$n < 8} {incr n} {
    set port [lindex $ports $n]
    set box [$port getBBox]
    verdict [expr {[$port getOrient] eq "R0" && [$port isFixed]}] \
        "u_port$n fixed in R0 ([$port getOrient], [$port getPlacementStatus])"
    verdict [expr {[$box yMin] == $port_bottom && [$box yMin] - [$die yMin] <= [ord::microns_to_dbu 10]}] \
        "u_port$n on the south edge (bottom at [microns [$box yMin]] um)"
    if {$n > 0} {
        set channel [expr {[$box xMin] - [[[lindex $ports [expr {$n - 1}]] getBBox] xMax]}]
        verdict [expr {$channel >= 0 && $channel <= [ord::microns_to_dbu 12]}] \
            "channel between u_port[expr {$n - 1}] and u_port$n of [microns $channel] um, at most 12"
    }
}
set west_width [expr {[[[lindex $ports 0] getBBox] xMin] - [$die xMin]}]
verdict [expr {$west_width <= [ord::microns_to_dbu 60] && [[[lindex $ports 7] getBBox] xMax] == [$die xMax]}] \
    "partitions span the strip to the east edge, with [microns $west_width] um of west end, at most 60"

# memories in the band above the partitions, never turned on their side
set memories [concat [macros fakeram7_64x256] [macros fakeram7_128x64]]
verdict [expr {[llength $memories] == 10}] "[llength $memories] memories, 10 planned"
foreach memory $memories {
    set box [$memory getBBox]
    verdict [expr {[$memory getOrient] in {R0 MY} && [$memory isFixed]}] \
        "[$memory getName] fixed in [$memory getOrient], pins facing east or west"
    verdict [expr {[$box yMin] >= $port_top && [$box yMax] <= [$die yMax]}] \
        "[$memory getName] inside the band ([microns [$box yMin]] to [microns [$box yMax]] um)"
}
for {set n 0} {$n < 8} {incr n} {
    set column [[lindex $ports $n] getBBox]
    set box [[$block findInst u_buf$n.u_macro] getBBox]
    verdict [expr {[$box xMin] >= [$column xMin] && [$box xMax] <= [$column xMax]}] \
        "u_buf$n above u_port$n"
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set east_of_3 [[[lindex $ports 3] getBBox] xMin]
set west_of_4 [[[lindex $ports 4] getBBox] xMax]
foreach memory [macros fakeram7_128x64] {
    set box [$memory getBBox]
    verdict [expr {[$box xMin] >= $east_of_3 && [$box xMax] <= $west_of_4
                   && abs(([$box xMin] + [$box xMax]) / 2 - $centre) <= [ord::microns_to_dbu 40]}] \
        "[$memory getName] at the band centre, between columns 3 and 4"
}

# keep-outs: no row within 2 um of a macro
set keep_out [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set crossing 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $keep_out && [$area xMax] > [$box xMin] - $keep_out
            && [$area yMin] < [$box yMax] + $keep_out && [$area yMax] > [$box yMin] - $keep_out} {
            incr crossing
        }
    }
    verdict [expr {$crossing == 0}] "keep-out of 2 um around [$inst getName] ($crossing rows inside)"
}

# pins
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
        return {}
    }
    return [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
}
set north_failures {}
set west_end [[[lindex $ports 0] getBBox] xMax]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[regexp {^(clk_port|port)(\d)} $name -> prefix n]} continue
    set box [pin_box $name]
    if {$box eq "" || [$box yMax] != [$die yMax] || [$box xMax] > $west_end} {
        lappend north_failures $name
    }
}
verdict [expr {[llength $north_failures] == 0}] \
    "clock, resets, AXI4-Lite, stream and test pins on the north edge at the west end [lrange $north_failures 0 4]"
set previous_east -1
for {set n 0} {$n < 8} {incr n} {
    set column [[lindex $ports $n] getBBox]
    set misplaced {}
    set west [$die xMax]
    set east [$die xMin]
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {![regexp "^(clk_port$n|port${n}_.*)\$" $name]} continue
        set box [pin_box $name]
        if {$box eq "" || [$box yMin] != [$die yMin] || [$box xMin] < [$column xMin] || [$box xMax] > [$column xMax]} {
            lappend misplaced $name
            continue
        }
        set west [expr {min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
    }
    verdict [expr {[llength $misplaced] == 0}] "port $n pins on the south edge under u_port$n [lrange $misplaced 0 4]"
    verdict [expr {$west > $previous_east}] "port $n pins east of port [expr {$n - 1}] pins"
    set previous_east $east
}

# routing layers
set limit [[$tech findLayer M7] getRoutingLevel]
verdict [expr {[[$tech findLayer $::env(TOP_ROUTING_LAYER)] getRoutingLevel] <= $limit}] \
    "the flow routes signals up to $::env(TOP_ROUTING_LAYER), M7 at most"
set high {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high [$term getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high [$net getName]
            }
        }
    }
}
verdict [expr {[llength $high] == 0}] "no pin, strap or wire above M7 [lrange [lsort -unique $high] 0 4]"

# scan flops
set plain {}
set unconnected {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        lappend plain [$inst getName]
    }
    if {[string match SDFH* $master] && [[$inst findITerm SE] getNet] eq "NULL"} {
        lappend unconnected [$inst getName]
    }
}
verdict [expr {[llength $plain] == 0}] "every plain flop swapped for a scan flop [lrange $plain 0 4]"
verdict [expr {[llength $unconnected] == 0}] "every scan flop has its scan enable [lrange $unconnected 0 4]"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
