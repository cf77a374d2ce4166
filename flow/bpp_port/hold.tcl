# The hold repair leaves the inputs that fan out to several registers, the burst buffer's read data
# into the six cache rows, short of hold: it inserts nothing on their nets. Each such net gets a hold
# buffer behind its port buffer, round by round, until every path from an input has the margin or
# its net has no setup room left for another one. A cell and its net never share a name, which a
# Verilog reader refuses. The margin and the setup room are in ps, the constraints' unit, which
# find_timing_paths converts itself.
proc input_hold_endpoints {margin} {
    return [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]
}

proc repair_input_hold {margin parasitics} {
    set block [ord::get_db_block]
    set hold_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_[lindex $::vt_tags 0]]

    # an HB2xp67 adds about 50 ps at the slow corner, and legalization can move it from its driver
    set setup_room 65
    set count 0
    set added 0
    set full [dict create]
    set before [llength [input_hold_endpoints $margin]]
    foreach round {1 2 3 4} {
        # a later search frees the paths of an earlier one, so only the pins are kept
        set pins [lmap path [input_hold_endpoints $margin] {get_full_name [$path pin]}]
        set names {}
        foreach pin $pins {
            set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
            if {[dict exists $full $name]} continue
            set setup [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
            if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < $setup_room} {
                dict set full $name 1
                continue
            }
            lappend names $name
        }
        if {![llength $names]} {
            break
        }
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            while {[$block findInst "hold_input_$count"] ne "NULL"} {
                incr count
            }
            set cell [odb::dbInst_create $block $hold_master "hold_input_$count"]
            set output [odb::dbNet_create $block "hold_input_${count}_out"]
            incr added
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $output
            $cell setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
            $cell setPlacementStatus PLACED
        }
        estimate_parasitics $parasitics
    }
    set after [llength [input_hold_endpoints $margin]]
    puts "input hold: $before endpoints under $margin ps before, $after after, $added hold buffers, [dict size $full] nets without setup room"
}
