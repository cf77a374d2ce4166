set odb [expr {[info exists ::env(PORT_CHECK_ODB)] ? $::env(PORT_CHECK_ODB) : "build/port/place/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# utilization of the core by cells and taps, 58% within a point
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.2f%%" $utilization]
if {abs($utilization - 58) > 1} {
    fail [format "utilization %.2f%%, not within a point of 58%%" $utilization]
}

# keep-outs: no cell in the margin between core and die, every capture register in its band
set capture_region [$block findRegion capture]
set band [expr {$capture_region eq "NULL" ? "NULL" : [lindex [$capture_region getBoundaries] 0]}]
set capture_count 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
}
if {$band eq "NULL"} {
    fail "no capture band"
} else {
    foreach inst [[lindex [$capture_region getGroups] 0] getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] < [$band yMin] || [$box yMax] > [$band yMax]} {
            fail "capture register [$inst getName] lies outside its band"
        }
        incr capture_count
    }
    if {$capture_count != 257} {
        fail "the capture band holds $capture_count registers, not 257"
    }
}

# pins: side, layer and place of every port
set south_ports {sample_data sample_window clk_port port_rst_n {scan_in[1]} {scan_out[1]}}
array set centre {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set pins [$term getBPins]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
            if {$layer ne "M5"} {
                fail "supply pin of $name on $layer, not on the M5 straps"
            }
        }
        continue
    }
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {M3 M5}} {
        fail "$name is on $layer, not M3 or M5"
    }
    regsub {\[\d+\]$} $name "" bus
    set side [expr {$bus in $south_ports || $name in $south_ports ? "south" : "north"}]
    if {$side eq "south" && [$box yMin] != [$die yMin] || $side eq "north" && [$box yMax] != [$die yMax]} {
        fail "$name is not on the $side edge"
    }
    set centre($name) [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
}

# bus bits in order from west to east
proc bus_order {bus} {
    set names [lsort -dictionary [array names ::centre -regexp "^$bus\\\[\\d+\\\]\$"]]
    for {set i 1} {$i < [llength $names]} {incr i} {
        if {$::centre([lindex $names $i]) <= $::centre([lindex $names $i-1])} {
            fail "[lindex $names $i] lies west of [lindex $names $i-1]"
            return
        }
    }
}
foreach bus {sample_data buf_rdata buf_wdata buf_addr tmpl_data seq_group seq_offset seq_symbol res_data
    stat_windows stat_short stat_full stat_overflow stat_queue} {
    bus_order $bus
}

# north interfaces: burst buffer to the west, broadcast at the middle, the rest to the east
proc span {pattern} {
    set xs [lmap name [array names ::centre -regexp $pattern] {set ::centre($name)}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
lassign [span {^buf_}] buffer_west buffer_east
lassign [span {^(tmpl_data|seq_)}] broadcast_west broadcast_east
lassign [span {^(res_|stat_|cfg_clear|clk_core|core_rst|test_mode|scan_en|scan_in\[0\]|scan_out\[0\])}] control_west control_east
if {$buffer_east >= $broadcast_west || $broadcast_east >= $control_west} {
    fail "north interfaces out of order: buffer $buffer_west..$buffer_east, broadcast $broadcast_west..$broadcast_east, control $control_west..$control_east"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}]
if {abs(($broadcast_west + $broadcast_east) / 2 - $middle) > 0.05 * [$die dx] / $dbu} {
    fail "the broadcast pins are not at the middle of the north edge"
}
if {$centre(clk_port) <= $centre(sample_data\[127\]) || $centre(clk_port) >= $centre(sample_data\[128\])} {
    fail "clk_port is not at the middle of the sample bus"
}

# routing layers: the flow's setting and the supply grid on M5 at most
set top_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] > 5} {
    fail "the routing layers reach past M5"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > 5} {
                fail "[$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}

# Scan chains: chain 0 keeps to clk_core and chain 1 to clk_port. A stitched flop belongs to the
# chain whose scan_in its SI reaches through buffers, inverters and earlier flops. An unstitched
# one, with SI joined to D, only needs one clock pin behind its CLK, through buffers and clock gates.
proc driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach term [$net getBTerms] {
        return [list port [$term getName]]
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [list pin $other]
        }
    }
    return {}
}

# the first cell output behind a pin that is not a buffer's, or the port
proc root_driver {iterm} {
    while {1} {
        lassign [driver $iterm] kind from
        if {$kind ne "pin" || ![string match BUF* [[[$from getInst] getMaster] getName]]} {
            return $from
        }
        set iterm [[$from getInst] findITerm A]
    }
}

# the port behind a pin, through cells whose masters and inputs are listed
proc source_port {iterm through} {
    while {1} {
        lassign [driver $iterm] kind from
        if {$kind ne "pin"} {
            return $from
        }
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        set input ""
        foreach {pattern pin} $through {
            if {[string match $pattern $master]} {
                set input $pin
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set iterm [$inst findITerm $input]
    }
}

# the scan_in behind a flop's SI, through buffers, inverters, lockup latches and earlier flops,
# remembered for every flop on the way
array set chain_of {}
proc scan_chain {inst} {
    set walked [dict create]
    set chain ""
    while {$chain eq ""} {
        set name [$inst getName]
        if {[info exists ::chain_of($name)]} {
            set chain $::chain_of($name)
            break
        }
        if {[dict exists $walked $name]} {
            set chain "a loop"
            break
        }
        dict set walked $name 1
        set iterm [$inst findITerm SI]
        while {1} {
            lassign [driver $iterm] kind from
            if {$kind ne "pin"} {
                set chain [expr {$kind eq "port" ? $from : "nothing"}]
                break
            }
            set inst [$from getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                break
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set iterm [$inst findITerm A]
            } elseif {[string match DLL* $master]} {
                set iterm [$inst findITerm D]
            } else {
                set chain [$inst getName]
                break
            }
        }
    }
    foreach name [dict keys $walked] {
        set ::chain_of($name) $chain
    }
    return $chain
}

array set chain_clock {{scan_in[0]} clk_core {scan_in[1]} clk_port}
set domains [dict create]
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    set clock [source_port [$inst findITerm CLK] {BUF* A HB* A ICG* CLK}]
    set scan_input [$inst findITerm SI]
    if {$clock ni {clk_core clk_port}} {
        fail "[$inst getName] takes its clock from no clock pin"
        continue
    }
    if {[root_driver $scan_input] eq [root_driver [$inst findITerm D]]} {
        set chain unstitched
    } else {
        set chain [scan_chain $inst]
        if {![info exists chain_clock($chain)]} {
            fail "[$inst getName] is on no chain, its scan input comes from $chain"
            continue
        }
        if {$chain_clock($chain) ne $clock} {
            fail "[$inst getName] is clocked by $clock on the $chain_clock($chain) chain $chain"
            continue
        }
    }
    dict incr domains "$chain $clock"
}
dict for {group count} $domains {
    puts "scan flops, [lindex $group 0] on [lindex $group 1]: $count"
}
if {$flops == 0} {
    fail "no scan flops"
}

if {[llength $failures]} {
    error "[llength $failures] floorplan and scan checks failed on $odb"
}
puts "floorplan and scan checks pass on $odb"
