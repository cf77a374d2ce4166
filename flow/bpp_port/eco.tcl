if {[info exists ::env(PORT_CORNER)]} {
    set corners [list $::env(PORT_CORNER)]
} else {
    set corners {slow fast}
}
source flow/bpp_port/setup.tcl
source flow/bpp_port/measure.tcl
source flow/bpp_port/chains.tcl
source flow/bpp_port/clock_cells.tcl

# folders, which a run on a copy of the final database can move
set final build/port/final
if {[info exists ::env(PORT_ECO_INPUT)]} {
    set final $::env(PORT_ECO_INPUT)
}
set eco build/port/eco
if {[info exists ::env(PORT_ECO_OUTPUT)]} {
    set eco $::env(PORT_ECO_OUTPUT)
}
set views build/port/eco_views
if {[info exists ::env(PORT_ECO_VIEWS)]} {
    set views $::env(PORT_ECO_VIEWS)
}

# Views of the ECO database, one corner a session, the same as views.tcl writes them for the final one.
if {[info exists ::env(PORT_CORNER)]} {
    read_db $eco/6_eco.odb
    set ::clock_tree_built 1
    set ::timing_view 1
    read_constraints flow/bpp_port/func.sdc
    read_spef $eco/6_eco.spef
    set_clock_latency -source 0 [all_clocks]
    file mkdir $views
    write_timing_model -library_name bpp_port_$corners -cell_name bpp_port $views/bpp_port_$corners.lib
    report_insertion clk_core
    report_insertion clk_port
    report_capture_band $corners
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    if {$corners eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/bpp_port.lef
    }
    exit
}

read_db $final/6_final.odb
set ::clock_tree_built 1
set ::scan_free 1
foreach corner $corners {
    read_spef -corner $corner $final/6_final.spef
}

# The constraints are read after the parasitics, so that the core inputs take their reference
# register from the extracted clock arrivals, as in sign-off.
read_constraints flow/bpp_port/func.sdc
set_dont_use $dont_use
source $kit/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco

# hold endpoints under the margin at one corner, those reached from an input apart
proc hold_endpoints {corner margin} {
    set inputs {}
    set registers {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        if {[[get_property $path startpoint] is_top_level_port]} {
            lappend inputs [get_full_name [$path pin]]
        } else {
            lappend registers [get_full_name [$path pin]]
        }
    }
    return [list $inputs $registers]
}

# The block needs 5 ps of hold slack at every corner, since flat timing at the top reads hold
# inside a block 4 to 6 ps worse than the block alone.
set hold_margin 5
puts "eco: final database, scan_en and test_mode free"
foreach corner $corners {
    report_corner_slack $corner
}
set hold_work 0
foreach corner $corners {
    lassign [hold_endpoints $corner $hold_margin] inputs registers
    puts "eco: $corner hold under $hold_margin ps at [llength $inputs] endpoints from inputs and [llength $registers] from registers"
    incr hold_work [expr {[llength $inputs] + [llength $registers]}]
}
puts "eco: final database, functional"
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach corner $corners {
    report_corner_slack $corner
}
unset_case_analysis [get_ports {test_mode scan_en}]

# A database whose scan_en and test_mode already drive one port buffer each, as the stitch stage now
# builds it, is passed on unchanged.
set unbuffered {}
foreach name {scan_en test_mode} {
    set loads [[[$block findBTerm $name] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        lappend unbuffered $name
        puts "$name drives [llength $loads] pins from its port"
    }
}
if {![llength $unbuffered] && !$hold_work} {
    puts "scan_en and test_mode have their port buffers and hold has its margin, the final database is copied through"
    foreach suffix {odb def v spef} {
        file copy -force $final/6_final.$suffix $eco/6_eco.$suffix
    }
    file copy -force $final/scan_chains.txt $eco/scan_chains.txt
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
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}

# incremental global route, M2 to M5 as grt.tcl sets it
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# Hold repair on the extracted parasitics. An input into several cache rows misses hold only at
# the rows with the latest clocks, so each such row gets a delay cell of its own at its pin. A delay
# cell takes load off the shared driver and speeds up the other rows, hence the rounds. An
# HB1xp67 adds about 32 ps at SS, so a row takes one only with 45 ps of setup slack.
set hold_cell HB1xp67_ASAP7_75t_[lindex $vt_tags 0]
set setup_room 45
set hold_cells 0
set no_room [dict create]
foreach round {1 2 3 4 5 6} {
    set pins {}
    foreach corner $corners {
        lappend pins {*}[lindex [hold_endpoints $corner $hold_margin] 0]
    }
    set added 0
    foreach name [lsort -unique $pins] {
        set pin [get_pins $name]
        set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin] 0] slack]]
        if {$setup < $setup_room} {
            dict set no_room $name $setup
            continue
        }
        set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name hold_eco_ -net_name hold_eco_net_
        incr added
    }
    puts "eco: hold round $round, [llength [lsort -unique $pins]] input endpoints, $added delay cells"
    incr hold_cells $added
    if {!$added} break
}
puts "eco: $hold_cells delay cells at input endpoints, [dict size $no_room] endpoints without setup room"
dict for {name setup} $no_room {
    puts [format "eco: no setup room at %s, %.1f ps" $name $setup]
}

# Register paths go to repair_timing, which keeps setup slack. No parasitics are estimated,
# since that would replace the extracted ones, so the new nets are timed without wires.
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10
set_dont_use [get_lib_cells $hold_buffers]
foreach corner $corners {
    report_corner_slack $corner
    lassign [hold_endpoints $corner $hold_margin] inputs registers
    puts "eco: $corner hold after repair under $hold_margin ps at [llength $inputs] endpoints from inputs and [llength $registers] from registers"
}

# port buffers, placed at the pin
set port_buffer BUFx2_ASAP7_75t_[lindex $vt_tags 0]
foreach name $unbuffered {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $port_buffer -net $name -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Buffer trees behind the port buffers. Every other net is held with dont_touch, so that
# repair_design, which reads placement parasitics on a routed database, leaves the rest as routed.
# Buffers above BUFx8 find no gap wide enough between the locked cells.
estimate_parasitics -placement
set_dont_use {BUFx10_* BUFx12* BUFx16f_* BUFx24_*}
set_dont_touch [get_nets *]
foreach name $unbuffered {
    unset_dont_touch [get_nets "${name}_buffered*"]
}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch [get_nets *]

# only the new cells move
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

# New routes for the nets whose pins changed. The wires of the cells beside a new cell go too,
# because the router otherwise stopped with DRT-1231 on their pins two iterations in.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_cells $inst
    }
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / (10 * $reach)}],[$box yMin] $inst
}
set beside [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    foreach column [list [expr {$left / (10 * $reach) - 1}] [expr {$left / (10 * $reach)}] [expr {$right / (10 * $reach)}]] {
        if {![dict exists $bins $column,[$box yMin]]} continue
        foreach other [dict get $bins $column,[$box yMin]] {
            set other_box [$other getBBox]
            if {[$other_box xMax] >= $left && [$other_box xMin] <= $right} {
                dict set beside [$other getName] 1
            }
        }
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $beside [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [llength $new_cells] new cells, [dict size $beside] cells beside them, $rerouted nets to route"
global_route -end_incremental -congestion_report_file $eco/congestion.rpt -verbose

# A pin that the router still finds without access gets its net's wire removed, and the route is run again.
set start [clock seconds]
foreach attempt {1 2 3} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $eco/6_eco_drc.rpt -drc_report_iter_step 5 -verbose 1}]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {![llength $pins] || $attempt == 3} {
        error "detailed route failed on attempt $attempt"
    }
    foreach {line pin} $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
        }
        set iterm [$inst findITerm [file tail $pin]]
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: route again without the wire of [$net getName] ($pin)"
    }
}
puts [format "eco detailed route: %.1f min, %d attempts" [expr {([clock seconds] - $start) / 60.0}] $attempt]
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# fill, as final.tcl places it
set fillers {}
foreach tag [concat $vt_tags $clock_vt] {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

write_db $eco/6_eco.odb
write_def $eco/6_eco.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_[lindex $vt_tags 0]] $eco/6_eco.v
write_scan_chains $eco/scan_chains.txt

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/6_eco.spef
foreach corner $corners {
    read_spef -corner $corner $eco/6_eco.spef
}

# slew and load with scan_en and test_mode free
report_check_types -max_slew -max_capacitance -digits 1
puts "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"

# timing with scan_en and test_mode free
puts "eco: ECO database, scan_en and test_mode free"
foreach corner $corners {
    report_corner_slack $corner
    lassign [hold_endpoints $corner $hold_margin] inputs registers
    puts "eco: $corner hold under $hold_margin ps at [llength $inputs] endpoints from inputs and [llength $registers] from registers"
}

# functional timing, as final.tcl reports it
puts "eco: ECO database, functional"
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_design_area
report_insertion clk_core
report_insertion clk_port
foreach corner $corners {
    report_capture_band $corner
    report_corner_slack $corner
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
