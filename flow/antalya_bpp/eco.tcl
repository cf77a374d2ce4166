source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# input database and its parasitics, and the folder of the result, for each of the two rounds
set input $::env(ECO_INPUT)
set final $::env(ECO_OUTPUT)
set corners {slow fast}

define_corners {*}$corners
read_db $input.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
foreach corner $corners {
    read_spef -corner $corner $input.spef
}

# The constraints follow the parasitics, so that the budgets count from the extracted clock arrivals.
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
file mkdir $final

proc report_slack {label} {
    foreach corner $::corners {
        foreach delay {max min} {
            set worst ""
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                incr failing
            }
            if {$worst eq ""} {
                set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner] 0] slack]
            }
            puts [format "eco: %-12s %-5s %-5s worst %8.1f ps, %d failing" $label $corner \
                [expr {$delay eq "max" ? "setup" : "hold"}] $worst $failing]
        }
    }
}

# what is left after the fill stage
# Setup is judged in the functional mode. Hold is judged with scan_en and test_mode free, so that the
# scan inputs keep theirs too; with test_mode free the reset pins also reach the AXI4-Lite outputs
# through the synchronizers' bypass, a path of neither mode.
proc free_scan {free} {
    foreach name {scan_en test_mode} {
        if {$free} {
            unset_case_analysis [get_ports $name]
        } else {
            set_case_analysis 0 [get_ports $name]
        }
    }
}
report_slack routed
free_scan 1
report_slack scan_free
report_check_types -max_slew -max_capacitance -violators -digits 1 > $final/eco_before.rpt
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
puts "eco: routed, $slew_before slew and $capacitance_before capacitance violations"

# A database with nothing under the margins is passed on unchanged.
set hold_work [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5]]
free_scan 0
set setup_work [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 10]]
puts "eco: $setup_work endpoints under 10 ps of setup slack, $hold_work under 5 ps of hold slack"
if {$setup_work + $hold_work + $slew_before + $capacitance_before == 0} {
    puts "eco: nothing to repair, the database is copied through"
    foreach suffix {odb def v spef} {
        file copy -force $input.$suffix $final/6_final.$suffix
    }
    exit
}

# connections of every net before the change
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The fillers go first, since odb gives their freed records to the cells created later.
remove_fillers
set placed {}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}

# incremental global route, with the layers and adjustments of grt.tcl
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M5-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) 0.1
global_route -start_incremental

# Repair on the extracted wires. No parasitics are estimated, since that would replace the extracted
# ones, so the new nets are timed without wires; the margins cover them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_passes 10
free_scan 1
repair_timing -hold -hold_margin 8 -setup_margin 5 -max_buffer_percent 10
report_slack repaired_scan_free
free_scan 0
report_slack repaired

# only the new and resized cells move
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

# New routes for the nets whose pins changed. A pin left without access beside them is handled below.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_cells $inst
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [llength $new_cells] new cells, $rerouted nets to route"
global_route -end_incremental -congestion_report_file $final/eco_congestion.rpt

# A pin that the router still finds without access gets its net's wire removed, and the route is run
# again. A route that stops with violations is run again from where it stopped, since the router then
# starts its repair afresh; on the partition such a second run cleared 310 violations. The stage fails
# on any violation left.
set start [clock seconds]
set violations -1
foreach attempt {1 2 3 4} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $final/eco_drc.rpt -drc_report_iter_step 5 \
                           -droute_end_iter 24 -verbose 1}]
    set messages [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
        if {![llength $pins]} {
            error "eco: detailed route failed on attempt $attempt"
        }
        foreach {line pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
            }
            set net [[$inst findITerm [file tail $pin]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: route again without the wire of [$net getName] ($pin)"
        }
        continue
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
    set violations [expr {[llength $counts] ? [lindex $counts end] : 0}]
    puts "eco: detailed route attempt $attempt left $violations violations"
    if {$violations == 0} {
        break
    }
}
puts [format "eco: detailed route %.1f min, %d attempts, %d violations" \
    [expr {([clock seconds] - $start) / 60.0}] $attempt $violations]
if {$violations != 0 || ![design_is_routed]} {
    error "eco: the detailed route left $violations violations or unrouted nets"
}

# fill, as the fill stage places it
set fillers {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $final/6_final.v

# extracted timing after the change
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $final/6_final.spef
}
free_scan 1
report_slack final_scan_free
free_scan 0
report_slack final
puts "eco: final, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1 > $final/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $final/timing.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $final/timing.rpt
report_design_area
