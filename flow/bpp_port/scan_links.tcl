set start_time [clock seconds]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# inputs, checked before the database is read
foreach name {PORT_CORNER SCAN_LINKS_ODB SCAN_LINKS_SPEF SCAN_LINKS_CHAINS SCAN_LINKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {$::env(PORT_CORNER) ni {slow typical fast}} {
    fail "PORT_CORNER is $::env(PORT_CORNER), not slow, typical or fast"
}
foreach name {SCAN_LINKS_ODB SCAN_LINKS_SPEF SCAN_LINKS_CHAINS} {
    if {![file readable $::env($name)]} {
        fail "$name: $::env($name) cannot be read"
    }
}
set output $::env(SCAN_LINKS_OUT)
file delete $output
file mkdir [file dirname $output]

# one corner, loaded as eco.tcl loads it, with scan_en and test_mode free
set corners [list $::env(PORT_CORNER)]
source flow/bpp_port/setup.tcl
source flow/bpp_port/measure.tcl
source flow/bpp_port/chains.tcl
source flow/bpp_port/clock_cells.tcl
read_db $::env(SCAN_LINKS_ODB)
set ::clock_tree_built 1
set ::scan_free 1
read_spef $::env(SCAN_LINKS_SPEF)
read_constraints flow/bpp_port/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# With NO_DERATE the derates are 1.0, which splits the skew of a link into the tree's own skew
# and the derate on the clock branches that the two flops do not share.
if {[info exists ::env(NO_DERATE)]} {
    foreach side {-early -late} {
        set_timing_derate $side -cell_delay 1.0
        set_timing_derate $side -net_delay 1.0
    }
    puts "derates set to 1.0"
}
report_worst_slack -min -digits 1
puts "crpr enabled [sta::crpr_enabled], mode [sta::crpr_mode]"

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# flops of each chain in shift order
set chain_flops [dict create]
set in [open $::env(SCAN_LINKS_CHAINS)]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line " "] chain position name parity
    if {[string match "scan_out*" $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "chain $chain position $position: $name is not in the database"
    }
    if {![string match SDFH* [master_of $inst]]} {
        fail "chain $chain position $position: $name is a [master_of $inst], not a scan flop"
    }
    dict lappend chain_flops $chain $name
}
close $in

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# the cell that drives the clock pin, and the clock gate (or root) above it through buffers
proc clock_leaf {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return [list port port]
    }
    set leaf [$driver getInst]
    set cell $leaf
    while {1} {
        if {[string match ICG* [master_of $cell]]} {
            set gate [$cell getName]
            break
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set gate "?[$cell getName]"
            break
        }
        set upstream [[$input getNet] getFirstOutput]
        if {$upstream eq "NULL"} {
            set gate root
            break
        }
        set cell [$upstream getInst]
    }
    return [list [$leaf getName] $gate]
}

# the instance that drives SI through buffers and inverters, and those cells in order from it
proc link_cells {inst} {
    set cells {}
    set iterm [$inst findITerm SI]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $cells]
        }
        set cell [$driver getInst]
        set iterm [$cell findITerm A]
        if {[string match SDFH* [master_of $cell]] || $iterm eq "NULL"} {
            return [list [$cell getName] $cells]
        }
        set cells [linsert $cells 0 $cell]
    }
}

proc arrival {name edge} {
    set value [get_property [sta::find_pin $name] arrival_min_$edge]
    if {$value eq "" || $value eq "INF"} {
        fail "no early $edge arrival at $name"
    }
    return $value
}

# func.sdc's hold uncertainty, which OpenSTA adds to the required time
set hold_uncertainty 10.0

set rows {}
set hold_on_links 0
dict for {chain names} $chain_flops {
    for {set position 1} {$position < [llength $names]} {incr position} {
        set from_name [lindex $names [expr {$position - 1}]]
        set to_name [lindex $names $position]
        set from [$block findInst $from_name]
        set to [$block findInst $to_name]
        lassign [link_cells $to] driver_name cells
        if {$driver_name ne $from_name} {
            fail "link $chain $position: SI of $to_name is driven by '$driver_name', not $from_name"
        }
        lassign [clock_leaf $from] from_leaf from_gate
        lassign [clock_leaf $to] to_leaf to_gate
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]

        # hold cells are told from other cells on the link by the name that repair gives them
        set hold {}
        set hold_masters {}
        set other_masters {}
        set hold_area 0.0
        foreach cell $cells {
            set master [string map {_ASAP7_75t_ :} [master_of $cell]]
            if {[string match hold* [$cell getName]]} {
                lappend hold $cell
                lappend hold_masters $master
                set hold_area [expr {$hold_area + [area_of $cell]}]
            } else {
                lappend other_masters $master
            }
        }
        incr hold_on_links [llength $hold]

        # worst hold path into SI, which must come from the previous flop's clock pin
        set path_end [lindex [find_timing_paths -path_delay min -to [sta::find_pin "$to_name/SI"]] 0]
        if {$path_end eq ""} {
            fail "link $chain $position: no hold path to $to_name/SI"
        }
        set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
        if {[lsearch -exact $pins [get_full_name [sta::find_pin "$from_name/CLK"]]] < 0} {
            fail "link $chain $position: the worst hold path to $to_name/SI does not come from $from_name/CLK"
        }
        # the PathEnd methods give seconds, get_property gives ps
        set slack [sta::time_sta_ui [$path_end slack]]
        set hold_time [sta::time_sta_ui [$path_end margin]]
        set required [sta::time_sta_ui [$path_end data_required_time]]
        set data_arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set capture [sta::time_sta_ui [$path_end target_clk_delay]]
        set end_edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]

        set launch [get_property [sta::find_pin "$from_name/CLK"] arrival_min_rise]
        set launch_late [get_property [sta::find_pin "$from_name/CLK"] arrival_max_rise]
        set capture_early [get_property [sta::find_pin "$to_name/CLK"] arrival_min_rise]
        set capture_late [get_property [sta::find_pin "$to_name/CLK"] arrival_max_rise]
        set skew_nominal [expr {($capture_early + $capture_late - $launch - $launch_late) / 2.0}]

        # edge at each cell's input and output, back from SI through the inverters
        set edge $end_edge
        set cell_edges {}
        foreach cell [lreverse $cells] {
            set output_edge $edge
            if {[string match INV* [master_of $cell]]} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            set cell_edges [linsert $cell_edges 0 [list $cell $edge $output_edge]]
        }
        set clock_to_qn [expr {[arrival "$from_name/QN" $edge] - $launch}]

        # delay from the first hold cell's input to the last one's output
        set hold_delay 0.0
        if {[llength $hold]} {
            set first_input ""
            foreach entry $cell_edges {
                lassign $entry cell input_edge output_edge
                if {![string match hold* [$cell getName]]} continue
                if {$first_input eq ""} {
                    set first_input [arrival "[$cell getName]/A" $input_edge]
                }
                set last_output [arrival "[$cell getName]/Y" $output_edge]
            }
            set hold_delay [expr {$last_output - $first_input}]
        }

        # required time = capture clock + uncertainty + hold time - crpr
        set crpr [expr {$capture + $hold_uncertainty + $hold_time - $required}]
        set skew [expr {$capture - $launch - $crpr}]
        lappend rows [list $chain $position $from_name $to_name $from_leaf $to_leaf $from_gate $to_gate \
            [format %.2f $distance] \
            [format %.3f [expr {$x0 / double($dbu)}]] [format %.3f [expr {$y0 / double($dbu)}]] \
            [format %.3f [expr {$x1 / double($dbu)}]] [format %.3f [expr {$y1 / double($dbu)}]] \
            [llength $cells] [llength $hold] [expr {[llength $hold_masters] ? [join $hold_masters ,] : "-"}] \
            [format %.4f $hold_area] [expr {[llength $other_masters] ? [join $other_masters ,] : "-"}] \
            [format %.2f $launch] [format %.2f $capture] [format %.2f $crpr] [format %.2f $skew] \
            [format %.2f $skew_nominal] [format %.2f $clock_to_qn] [format %.2f $hold_time] \
            [format %.2f [expr {$data_arrival - $launch}]] [format %.2f $hold_delay] \
            [format %.2f $slack] [format %.2f [expr {$slack - $hold_delay}]] $end_edge]
    }
}
if {![llength $rows]} {
    fail "no scan link measured"
}

set out [open $output w]
puts $out "# written by flow/bpp_port/scan_links.tcl from $::env(SCAN_LINKS_ODB) at the $corners corner,\
    [expr {[info exists ::env(NO_DERATE)] ? "derates at 1.0" : "derates of func.sdc"}]"
puts $out [join {chain position from to from_leaf to_leaf from_gate to_gate distance_um from_x from_y to_x to_y \
    cells hold_cells hold_masters hold_area other_masters launch_early capture_late crpr skew skew_nominal \
    clock_to_qn hold_time data_delay hold_delay slack slack_without_hold end_edge} "\t"]
foreach row $rows {
    puts $out [join $row "\t"]
}
close $out

# hold cells in the whole block, by master
set all_hold 0
set hold_master_count [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr all_hold
        dict incr hold_master_count [master_of $inst]
    }
}
puts "links measured: [llength $rows], hold cells on links: $hold_on_links, hold cells in block: $all_hold"
dict for {master count} $hold_master_count {
    puts "hold master $master: $count"
}
puts "done in [expr {[clock seconds] - $start_time}] s"
