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

# A database without a violation is passed on unchanged, and the round's route steps are skipped.
set hold_work [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
free_scan 0
set setup_work [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts "eco: $setup_work setup and $hold_work hold endpoints fail"
if {$setup_work + $hold_work + $slew_before + $capacitance_before == 0} {
    puts "eco: nothing to repair, the database is copied through"
    foreach suffix {odb def v spef} {
        file copy -force $input.$suffix $final/6_final.$suffix
    }
    exit
}

# The spine's nets are ordinary wiring here, and stay as they are, since spine.odb gives their route.
set spine_pattern {^(clk_core|clock_trunk_.*|clk_core_port_[0-9]+)$}
foreach net [$block getNets] {
    if {[regexp $spine_pattern [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# The fillers go first, since odb gives their freed records to the cells created later.
remove_fillers

# clk_cfg leaf buffers to their sinks
# The tree left the leaf buffers of clk_cfg at their branch points, up to 120 um from their registers and
# delay buffers, and the leaf wires gave 65.1 ps of slew at TT on the registers' clock pins against the
# 60 ps limit. Each leaf buffer whose sinks spread over more than 40 um, and that lies more than 10 um
# from their median, moves to it, and the wire above it takes the length.
set moved {}
foreach net [$block getNets] {
    if {![string match clknet_*_leaf_clk_cfg [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$spread <= 40 * [$block getDbUnitsPerMicron]} {
        continue
    }
    set buffer [$driver getInst]
    set middle [expr {[llength $xs] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= 10 * [$block getDbUnitsPerMicron]} {
        continue
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    puts [format "eco: %s moved to the median of %d sinks spread over %.1f um" [$buffer getName] \
        [llength $xs] [expr {double($spread) / [$block getDbUnitsPerMicron]}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}

# Repair on the extracted wires. No parasitics are estimated, since that would replace the extracted
# ones, so the new nets are timed without wires; the margins cover them and the new route.
# Hold is repaired in the functional mode first, where no scan path is timed for setup at the functional
# period, and then with scan_en and test_mode free.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_passes 10
repair_timing -hold -hold_margin 8 -setup_margin 5 -max_buffer_percent 10
free_scan 1
repair_timing -hold -hold_margin 8 -setup_margin 5 -max_buffer_percent 10
report_slack repaired_scan_free
free_scan 0
report_slack repaired

# only the new and resized cells move
set locked {}
dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net is routed again from a new global route, with the spine spliced back as special
# wiring as in grt.tcl. Routing only the changed nets left the router at about 165 violations beside
# the spine, which was then ordinary wiring that it could move.
set cleared 0
foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: wires of $cleared nets removed"
set ::env(SPINE_ROUTED) $::env(TOP_BUILD)/spine/spine.odb
source flow/antalya_bpp/spine_splice.tcl

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M5-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) 0.1
global_route -congestion_iterations 30 -congestion_report_file $final/congestion.rpt -verbose
write_db $final/5_1_global.odb
