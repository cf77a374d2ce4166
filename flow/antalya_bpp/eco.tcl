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

# Flat over both levels, the hold of a partition's output into a burst buffer reads 8.7 ps less than here
# through the partition's timing model (u_port4/buf_wdata[123] into u_buf4: +7.0 ps here, -1.7 ps flat at
# FF), so the repair holds 10 ps more at the memories' clock pins than the constraints do.
set_clock_uncertainty -hold 20 [get_pins */clk]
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
            # with nothing failing, the worst of every path group's worst path (the first path of the
            # list is only the first group's)
            if {$worst eq ""} {
                foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
                                  -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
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

# core-side scan inputs
# The path from a clk_core scan input to its first register has a narrow window: its budget counts from
# a register near the mean with no common-path credit, and the register at its end may not follow the
# mean between corners (the top's u_axis_slice.m_axis_tdata[60], early at SS and late at FF, missed hold
# by 7.7 ps behind nine small RVT buffers that the repair could not lengthen for setup). Each buffer on
# the path takes the size and threshold that gives the larger worst of setup at SS and hold at FF, and
# the repair then leaves these paths alone.
# Flat timing over both levels reads these paths' setup at SS later than this session does, for two
# reasons. Flat, the budget counts from a partition register near the mean, whose late arrival at SS
# is about 10 ps after that of the top register that this session takes. The partition's timing view
# carries none of the partition's own derates, which flat timing counts behind the pin, about 16 ps
# more. On the fourth build's third round flat setup was 25.9 to 30.9 ps below this session's figure at
# the partitions' pins and 10.2 ps below it on the top's scan_in, while flat hold at FF was within 3 ps
# of it, and no lower. That much setup is held in hand.
set scan_ends {}
foreach pin [get_pins u_port*/scan_in\[0\]] {
    lappend scan_ends [list $pin 31.0 0.0]
}
lappend scan_ends [list [get_property [find_timing_paths -path_delay min -corner fast -from [get_ports scan_in]] endpoint] 10.0 0.0]
set scan_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    foreach vt {SL L R} {
        if {[llength [get_lib_cells -quiet */${size}_ASAP7_75t_$vt]]} {
            lappend scan_masters ${size}_ASAP7_75t_$vt
        }
    }
}
proc scan_window {pin setup_allowance hold_allowance} {
    set setup [get_property [find_timing_paths -path_delay max -corner slow -to $pin] slack]
    set hold [get_property [find_timing_paths -path_delay min -corner fast -to $pin] slack]
    return [list [expr {$setup - $setup_allowance}] [expr {$hold - $hold_allowance}]]
}

# A database without a violation is passed on unchanged, and the round's route steps are skipped.
# With both corners loaded, clk_cfg takes the slow corner's latency up to the divider at the fast one too,
# and cfg_phase, timed against clk_cfg's mean arrival, reads a miss that a session with one corner does not
# (fourth build's fill stage: -38.4 ps here, +21.2 ps with SS alone). Its setup is left to sign-off, which
# loads one corner a session, and the repair leaves its path alone.
set hold_work [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
free_scan 0
set setup_work 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_full_name [get_property $path endpoint]] ne "cfg_phase"} {
        incr setup_work
    }
}
puts "eco: $setup_work setup and $hold_work hold endpoints fail"
set scan_work 0
foreach end $scan_ends {
    lassign $end pin setup_allowance hold_allowance
    lassign [scan_window $pin $setup_allowance $hold_allowance] setup hold
    if {min($setup, $hold) < 0} {
        incr scan_work
    }
}
puts "eco: $scan_work scan inputs short of their window"
if {$setup_work + $hold_work + $scan_work + $slew_before + $capacitance_before == 0} {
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

# Names carry a count that goes on from the rounds before.
proc add_buffer {master prefix x y input output} {
    while {[$::block findInst "${prefix}_[incr ::added]"] ne "NULL"} {
    }
    set name "${prefix}_$::added"
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    foreach iterm $output {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}
# the least slack over every path group that the paths reach (one path a group is returned)
proc worst_slack {delay corner args} {
    set worst 1e6
    foreach path [find_timing_paths -path_delay $delay -corner $corner {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The leaf net of a register, when a buffer drives it and only registers hang on it.
proc leaf_net {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock eq "NULL"} {
        return ""
    }
    set net [$clock getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [$net isDoNotTouch]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV|ICG|fakeram|bpp_port)} [[[$iterm getInst] getMaster] getName]] && $iterm ne $driver} {
            return ""
        }
    }
    return $net
}
proc on_leaf {pin net} {
    return [expr {[leaf_net $pin] eq $net}]
}
proc figure {slack} {
    return [expr {$slack >= 1e6 ? "none" : [format "%.1f ps" $slack]}]
}
proc leaf_pins {net} {
    return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]

# leaves that launch failing paths
# The tree balances each leaf within one delay buffer of the partition's registers at SS, so two leaves
# of one branch can end a buffer apart. Every setup miss of the second round started on the arbiter's
# pointer registers, whose leaf the tree had delayed by two buffers (96 ps at SS) beyond the leaves that
# capture. A leaf whose registers launch failing paths gives up the delay buffer next to its own buffer,
# if paths from other leaves into its registers keep 10 ps of setup and its paths into other leaves'
# data inputs keep 8 ps of hold at FF. Paths inside the leaf move with it.
set launching {}
foreach path $failing {
    set net [leaf_net [get_property $path startpoint]]
    if {$net ne "" && [lsearch -exact $launching $net] < 0} {
        lappend launching $net
    }
}
foreach net $launching {
    set buffer [[$net getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set above [[$input getNet] getFirstOutput]
    if {$above eq "NULL" || ![string match clk_delay_* [[$above getInst] getName]] ||
        [llength [[$input getNet] getITerms]] != 2} {
        continue
    }
    set delay [$above getInst]
    set step_ss [expr {[get_property [get_pins [$delay getName]/Y] arrival_max_rise] - \
        [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
    set step_ff [expr {[get_property [get_pins [$delay getName]/Y] arrival_min_rise] - \
        [get_property [get_pins [$delay getName]/A] arrival_min_rise]}]
    set capture_setup 1e6
    set launch_hold 1e6
    foreach pin [leaf_pins $net] {
        set register [get_cells -of_objects $pin]
        foreach path [find_timing_paths -path_delay max -corner slow -to $register -group_path_count 200 \
                          -endpoint_path_count 200] {
            if {![on_leaf [get_property $path startpoint] $net]} {
                set capture_setup [expr {min($capture_setup, [get_property $path slack])}]
            }
        }
        foreach path [find_timing_paths -path_delay min -corner fast -from $pin -group_path_count 200 \
                          -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {[catch {get_property $endpoint lib_pin_name} name]} {
                set name ""
            }
            if {$name ni {SI SE} && ![on_leaf $endpoint $net]} {
                set launch_hold [expr {min($launch_hold, [get_property $path slack])}]
            }
        }
    }
    set fits [expr {$capture_setup - $step_ss >= 10.0 && $launch_hold - $step_ff >= 8.0}]
    puts [format "eco: leaf %s launches failing paths, %s of %.1f ps at SS, setup in from other leaves %s, hold out at FF %s, %s" \
        [$buffer getName] [$delay getName] $step_ss [figure $capture_setup] [figure $launch_hold] \
        [expr {$fits ? "removed" : "kept"}]]
    if {!$fits} {
        continue
    }
    set feed [[$delay findITerm A] getNet]
    set between [$input getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $between
    $input connect $feed
}

# leaves that capture failing paths
# A leaf whose registers capture a failing path, and keep enough setup as launches and hold at FF on their
# data inputs, takes delay buffers ahead of its buffer, as in the tree. Hold on their scan inputs is left
# to the scan-free repair below, since a scan path between neighbours has setup in hand.
set delay_master BUFx16f_ASAP7_75t_SL
set delay_ss 16.0
set delay_ff 11.0
set capturing {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set net [leaf_net [get_property $path endpoint]]
    if {$net ne "" && [lsearch -exact $capturing $net] < 0} {
        lappend capturing $net
    }
}
set added 0
foreach net $capturing {
    set capture_setup 1e6
    set launch_setup 1e6
    set capture_hold 1e6
    foreach pin [leaf_pins $net] {
        set register [get_cells -of_objects $pin]
        set capture_setup [expr {min($capture_setup, [worst_slack max slow -to $register])}]
        set capture_hold [expr {min($capture_hold, [worst_slack min fast -to [get_pins -of_objects $register -filter "lib_pin_name == D"]])}]
        set launch_setup [expr {min($launch_setup, [worst_slack max slow -from $pin])}]
    }
    set count [expr {int(ceil((5.0 - $capture_setup) / $delay_ss))}]
    set fits [expr {$launch_setup - $count * $delay_ss >= 10.0 && $capture_hold - $count * $delay_ff >= 8.0}]
    set driver [[$net getFirstOutput] getInst]
    puts [format "eco: leaf %s, capture setup %s, launch setup %s, capture hold at FF %s, %s" \
        [$driver getName] [figure $capture_setup] [figure $launch_setup] [figure $capture_hold] \
        [expr {$fits ? "$count delay buffers" : "left as it is"}]]
    if {!$fits} {
        continue
    }
    lassign [$driver getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set input [$driver findITerm A]
        add_buffer $delay_master clk_delay_eco $x $y [$input getNet] [list $input]
    }
}

# clock pins on branch nets
# A register left on a branch net of the tree, 61 um from its buffer, saw 64.7 ps of clock slew at TT
# against the 60 ps limit. A register or memory whose clock pin passes 65 ps at SS, about 57 ps at TT on
# these wires, gets a buffer of its own beside the pin. Where a buffer drives the pin's net, the new
# buffer is that buffer's sibling, fed from the same input, so that the register keeps the tree's
# depth. Fed from the leaf net, one register (u_band2.tmpl_data[104] on the fifth build) came 39 ps
# after the others on its leaf, and the flat skew of clk_core went from 82.9 ps to 107.2 ps. Beside
# the leaf buffer instead of the pin, the sibling left 82.5 ps of slew at the pin after 77 um of wire,
# and the next round added another. Beside the pin, a session with placement-estimated wires put the
# register 24.7 ps before the others on its leaf, with 9.6 ps of slew at its pin at SS, and a trial build
# read 94.4 ps of flat skew. The same feed on clk_cfg's registers took that clock's insertion from 400.0
# to 428.4 ps against 420 ps, through the long branches it added to the nets above its last buffers, so
# it is kept to clk_core, whose skew it serves. Under a clock gate or an inverter, and on clk_cfg, the
# buffer stays on the pin's net.
# (clk_core also reaches the divided clock's registers through the divider's gate, so those are the ones
# named by clk_cfg)
set cfg_clock_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk_cfg] -clock_pins] {
    dict set cfg_clock_pins [get_full_name $pin] 1
}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$slew <= 65.0 || [[[$iterm getInst] getMaster] getName] eq "bpp_port"} {
        continue
    }
    set net [$iterm getNet]
    if {[$net isDoNotTouch]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clk_sink_drive_* [[$driver getInst] getName]]} {
        puts [format "eco: %s at %.1f ps of clock slew at SS already has a buffer of its own" \
            [get_full_name $pin] $slew]
        continue
    }
    set source "NULL"
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![dict exists $cfg_clock_pins [get_full_name $pin]]} {
        set source [[$driver getInst] findITerm A]
    }
    lassign [$iterm getAvgXY] found x y
    if {$source ne "NULL" && [$source getNet] ne "NULL"} {
        add_buffer BUFx12f_ASAP7_75t_SL clk_sink_drive $x $y [$source getNet] [list $iterm]
        set feed "fed from the input of [[$driver getInst] getName]"
    } else {
        add_buffer BUFx12f_ASAP7_75t_SL clk_sink_drive $x $y $net [list $iterm]
        set feed "fed from its own net"
    }
    puts [format "eco: %s at %.1f ps of clock slew at SS gets a buffer of its own, %s" [get_full_name $pin] \
        $slew $feed]
}
report_slack clock_edits

# core-side scan inputs, sized with the windows defined above
set scan_held {}
foreach end $scan_ends {
    lassign $end pin setup_allowance hold_allowance
    set path [find_timing_paths -path_delay min -corner fast -to $pin]
    set buffers {}
    foreach point [get_property $path points] {
        set driver [get_property $point pin]
        if {[get_property $driver direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend buffers $cell
        }
    }
    lassign [scan_window $pin $setup_allowance $hold_allowance] setup hold
    set best [expr {min($setup, $hold)}]
    set before [format "setup %.1f ps, hold %.1f ps" $setup $hold]
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach cell $buffers {
            set keep [get_property $cell ref_name]
            foreach master $scan_masters {
                replace_cell $cell $master
                lassign [scan_window $pin $setup_allowance $hold_allowance] setup hold
                if {min($setup, $hold) > $best + 0.05} {
                    set best [expr {min($setup, $hold)}]
                    set keep $master
                }
            }
            replace_cell $cell $keep
        }
    }
    lassign [scan_window $pin $setup_allowance $hold_allowance] setup hold
    puts [format "eco: %s, %d buffers sized, %s before, setup %.1f ps, hold %.1f ps after, less %.1f ps and %.1f ps held in hand" \
        [get_full_name $pin] [llength $buffers] $before $setup $hold $setup_allowance $hold_allowance]
    foreach cell $buffers {
        lappend scan_held $cell
        set_dont_touch $cell
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
}
report_slack scan_inputs

# Repair on the extracted wires. No parasitics are estimated, since that would replace the extracted
# ones, so the new nets are timed without wires; the margins cover them and the new route.
# Hold is repaired in the functional mode first, where no scan path is timed for setup at the functional
# period, and then with scan_en and test_mode free.
# Slew keeps 20% in hand, since the new route of round 4 left two nets that the repair had met with 10%
# over the 320 ps limit (367 ps at SS on place8448/A).
repair_design -slew_margin 20 -cap_margin 10
set phase_nets {}
foreach point [get_property [find_timing_paths -path_delay max -to [get_ports cfg_phase]] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
        lappend phase_nets [get_nets -of_objects $pin]
    }
}
foreach net $phase_nets {
    set_dont_touch $net
}
repair_timing -setup -setup_margin 10 -max_passes 10
repair_timing -hold -hold_margin 8 -setup_margin 5 -max_buffer_percent 10
free_scan 1
repair_timing -hold -hold_margin 8 -setup_margin 5 -max_buffer_percent 10
report_slack repaired_scan_free
free_scan 0
report_slack repaired
foreach cell $scan_held {
    unset_dont_touch $cell
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
foreach net $phase_nets {
    unset_dont_touch $net
}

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
