# The hold repair leaves the inputs that fan out to several registers, the burst buffer's read data
# into the six cache rows, about 40 ps short at the slow corner: it inserts nothing on their nets.
# Each such net gets a hold buffer behind its port buffer, round by round, until every path from an
# input has the margin. A cell and its net never share a name, which a Verilog reader refuses.
proc repair_input_hold {margin parasitics} {
    set block [ord::get_db_block]
    set hold_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_[lindex $::vt_tags 0]]
    set count 0
    set added 0
    foreach round {1 2 3 4} {
        set names {}
        foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max [sta::time_ui_sta $margin]] {
            lappend names [get_full_name [get_nets -of_objects [$path pin]]]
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
    puts "input hold: $added hold buffers"
}
