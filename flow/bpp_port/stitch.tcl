source flow/bpp_port/setup.tcl
source flow/bpp_port/chains.tcl
read_db build/port/place/3_place.odb
set ::scan_free 1
read_constraints flow/bpp_port/func.sdc
set_dont_use $dont_use
source $kit/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_[lindex $vt_tags 0]]

# the cell pin that drives a pin, through buffers and inverters
proc root_driver {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

# the cell pins that a net feeds, through buffers and inverters, scan inputs aside
proc leaf_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend found {*}[leaf_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend found port
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan outputs share the tie cell's net and have no port buffer, and the scan inputs drive
# nothing. Each scan port gets a net and a port buffer of its own.
set tie_net [[$block findBTerm {scan_out[0]}] getNet]
foreach term [$tie_net getBTerms] {
    $term disconnect
}
foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
}
odb::dbNet_destroy $tie_net
foreach chain {0 1} {
    set term [$block findBTerm "scan_out\[$chain\]"]
    set net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $term connect $net
    set buffer [odb::dbInst_create $block $port_buffer "scan_output_buffer_$chain"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[pin_centre "scan_out\[$chain\]"]
    $buffer setPlacementStatus PLACED
    set scan_output($chain) $buffer

    set term [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_input_buffer_$chain"]
    [$buffer findITerm A] connect [$term getNet]
    set net [odb::dbNet_create $block "scan_input_$chain"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[pin_centre "scan_in\[$chain\]"]
    $buffer setPlacementStatus PLACED
    set scan_input($chain) $net
}

# buffer_ports left out scan_en and test_mode, which are held by case analysis. Each gets a port
# buffer of its own, and repair_design, which sees them free here, buffers scan_en to its 6,590 flops.
foreach name {scan_en test_mode} {
    set term [$block findBTerm $name]
    set net [$term getNet]
    set buffer [odb::dbInst_create $block $port_buffer "${name}_buffer"]
    set loads [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads
    $buffer setLocation {*}[pin_centre $name]
    $buffer setPlacementStatus PLACED
}

# Synchronizer first stages: registers that take data from the other clock and whose output feeds
# one register and nothing else. Each is stitched right ahead of its second stage, so that the
# first stage still feeds only the second and no chain ends on it.
array set first_stage_of {}
foreach {from to} {clk_port clk_core clk_core clk_port} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 10000 -endpoint_path_count 1] {
        set inst [sta::sta_to_db_inst [[$path pin] instance]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set loads [leaf_loads [[$inst findITerm QN] getNet]]
        if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} continue
        set next [[lindex $loads 0] getInst]
        if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![string match SDFH* [[$next getMaster] getName]]} continue
        if {![info exists first_stage_of([$next getName])]} {
            set first_stage_of([$next getName]) $inst
            puts "synchronizer: [$inst getName] then [$next getName]"
        }
    }
}

# chain 0 takes the clk_core flops, chain 1 the clk_port flops
foreach {clock chain} {clk_core 0 clk_port 1} {
    set units {}
    set paired {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[info exists first_stage_of($name)]} {
            lappend units [list $first_stage_of($name) $inst]
            lappend paired [$first_stage_of($name) getName]
        } else {
            lappend units [list $inst]
        }
    }
    set units [lmap unit $units {
        if {[llength $unit] == 1 && [[lindex $unit 0] getName] in $paired} continue
        set unit
    }]

    # the unit nearest each scan pin starts and ends the chain
    set ends {}
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        lassign [pin_centre $pin] pin_x pin_y
        set best ""
        set best_distance inf
        foreach unit $units {
            if {$unit in $ends} continue
            lassign [centre [lindex $unit 0]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $unit
                set best_distance $distance
            }
        }
        lappend ends $best
    }
    lassign $ends first last

    # The rest are grouped by the pin that drives their clock through buffers, a clock gate's output
    # or none at the root, because a link between two gates sees the skew of both branches and takes
    # a hold buffer. Inside a group they run in a serpentine of upright strips, from the side of the
    # first unit and away from its edge, so that most links are a row or two long.
    set strip [expr {round(2.7 * $dbu)}]
    lassign [centre [lindex $first 0]] first_x first_y
    set eastward [expr {2 * $first_x < [$core xMin] + [$core xMax]}]
    set upward [expr {2 * $first_y < [$core yMin] + [$core yMax]}]
    set keyed {}
    foreach unit $units {
        if {$unit eq $first || $unit eq $last} continue
        lassign [centre [lindex $unit 0]] x y
        set column [expr {$eastward ? ($x - [$core xMin]) / $strip : ([$core xMax] - $x) / $strip}]
        set rising [expr {($column % 2 == 0) == $upward}]
        lappend keyed [list $column [expr {$rising ? $y : -$y}] $x $unit]
    }
    set groups [dict create]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        set unit [lindex $entry 3]
        dict lappend groups [root_driver [[lindex $unit 0] findITerm CLK]] $unit
    }

    # Each next group is the one with an end nearest the unit before, entered at that end. The group
    # of the last unit goes last.
    set order [list {*}$first]
    set last_group [root_driver [[lindex $last 0] findITerm CLK]]
    while {[dict size $groups]} {
        lassign [centre [lindex $order end]] here_x here_y
        set best_distance inf
        dict for {group members} $groups {
            if {$group eq $last_group && [dict size $groups] > 1} continue
            foreach end {0 end} {
                lassign [centre [lindex $members $end 0]] x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$distance < $best_distance} {
                    set best $group
                    set best_end $end
                    set best_distance $distance
                }
            }
        }
        set members [dict get $groups $best]
        if {$best_end eq "end"} {
            set members [lreverse $members]
        }
        foreach unit $members {
            lappend order {*}$unit
        }
        dict unset groups $best
    }
    lappend order {*}$last

    # stitch: scan_in, each flop's QN into the next one's SI, the last QN to scan_out
    set net $scan_input($chain)
    set length 0
    set previous [pin_centre "scan_in\[$chain\]"]
    foreach flop $order {
        set scan_pin [$flop findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
        set here [centre $flop]
        set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    [$scan_output($chain) findITerm A] connect $net
    puts [format "chain %d on %s: %d flops, %.0f um between flops" $chain $clock [llength $order] [expr {double($length) / $dbu}]]
}

# long links and the new port buffers
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
check_supplies

file mkdir build/port/stitch
write_scan_chains build/port/stitch/scan_chains.txt
write_db build/port/stitch/3_1_stitch.odb
