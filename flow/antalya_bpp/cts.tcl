source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(TOP_BUILD)/place/3_place.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
read_sdc flow/antalya_bpp/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# clocks route on M5 to M7, their long runs on M6 and M7
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# partition insertion, from its timing model
set model [open [lsearch -inline $::env(TOP_SLOW_LIBS) *bpp_port*]]
set text [read $model]
close $model
regexp -start [string first {pin("clk_core")} $text] {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)} \
    $text -> port_insertion
puts "cts: partition clk_core insertion $port_insertion ps"

# columns
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bpp_port"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lsort -integer -index 0 $partitions]
set columns [llength $partitions]
set port_top [[[lindex $partitions 0 1] getBBox] yMax]

# the trunk runs in the strip between the burst buffers and the north rows
set memory_top 0
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
    }
}
set row_top 0
foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set band_y [expr {($memory_top + $row_top) / 2}]
set taps {}
set edges {}
foreach item $partitions {
    set box [[lindex $item 1] getBBox]
    lappend taps [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend edges [$box xMin]
}
proc column_of {x} {
    set column 0
    for {set n 1} {$n < $::columns} {incr n} {
        if {$x >= [lindex $::edges $n]} {
            set column $n
        }
    }
    return $column
}

# clock root
# the divider's gate, its toggle register and the reset synchronizers stay on the pin's net, ahead of
# the trunk, so that clk_cfg can reach its registers well before the core registers
set root_net [[$block findBTerm clk_core] getNet]
set divider [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks clk_cfg] sources]]]
set root_sinks [list $divider]
foreach register [get_fanin -to [get_pins [$divider getName]/ENA] -startpoints_only -only_cells -flat] {
    lappend root_sinks [sta::sta_to_db_inst $register]
}
foreach iterm [$root_net getITerms] {
    if {[string match DFFASRHQN* [[[$iterm getInst] getMaster] getName]]} {
        lappend root_sinks [$iterm getInst]
    }
}
puts "cts: on the root: [lmap inst $root_sinks {$inst getName}]"

# sinks of each column
# SRAM clock pins come off the net here and are hung on the register tree once it is built
set memories {}
set port_pins {}
for {set n 0} {$n < $columns} {incr n} {
    dict set band_sinks $n {}
    dict set gate_sinks $n {}
}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $root_sinks $inst] >= 0} {
        continue
    }
    set master [$inst getMaster]
    set column [column_of [lindex [centre $inst] 0]]
    if {[$master getName] eq "bpp_port"} {
        dict set port_pins $column $iterm
    } elseif {[string match fakeram* [$master getName]]} {
        lappend memories [list $column $inst [$iterm getMTerm]]
    } elseif {[string match ICG* [$master getName]]} {
        dict lappend gate_sinks $column $iterm
    } else {
        dict lappend band_sinks $column $iterm
    }
    $iterm disconnect
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# trunk
# LVT inverters at most 90 um apart, from the pin along the strip above the memories to the centre of
# the columns, and from there in balanced halves to each column's tap
set trunk_master INVx11_ASAP7_75t_L
set trunk_spacing [dbu 90]
set trunk_count 0
proc segment {input x0 y0 x1 y1 name} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil(double($length) / $::trunk_spacing)))}]
    set net $input
    for {set i 1} {$i <= $stages} {incr i} {
        set along [expr {double($length) * $i / $stages}]
        set rise [expr {abs($y1 - $y0)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set inverter [add_cell $::trunk_master "clk_trunk_${name}_$i" [expr {round($x)}] [expr {round($y)}]]
        [$inverter findITerm A] connect $net
        set net [add_net "clock_trunk_${name}_$i"]
        [$inverter findITerm Y] connect $net
        incr ::trunk_count
    }
    return [list $net $stages]
}
proc branch {net x low high stages} {
    if {$high - $low == 1} {
        dict set ::tap_nets $low [list $net $stages]
        return
    }
    set middle [expr {($low + $high) / 2}]
    foreach {from to} [list $low $middle $middle $high] {
        set child [expr {([lindex $::taps $from] + [lindex $::taps [expr {$to - 1}]]) / 2}]
        lassign [segment $net $x $::band_y $child $::band_y "${from}_$to"] child_net count
        branch $child_net $child $from $to [expr {$stages + $count}]
    }
}

# two inverters at the pin keep its net short, and the root's own sinks hang on the second
lassign [centre [lindex [[$block findBTerm clk_core] getBPins] 0]] pin_x pin_y
set pin_y [expr {$pin_y - [dbu 3]}]
lassign [segment $root_net $pin_x $pin_y $pin_x $pin_y pin] pin_net
lassign [segment $pin_net $pin_x $pin_y $pin_x $pin_y root] early_net
foreach inst $root_sinks {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $root_net} {
            $iterm disconnect
            $iterm connect $early_net
        }
    }
}
set centre_x [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
lassign [segment $early_net $pin_x $pin_y $centre_x $band_y centre] centre_net stages
incr stages 2
branch $centre_net $centre_x 0 $columns $stages

# every tap inverts an even number of times
set tap_stages [lindex [dict get $tap_nets 0] 1]
for {set n 0} {$n < $columns} {incr n} {
    lassign [dict get $tap_nets $n] net stages
    if {$stages != $tap_stages} {
        error "cts: column $n has $stages trunk stages, column 0 has $tap_stages"
    }
    if {$stages % 2} {
        lassign [segment $net [lindex $taps $n] $band_y [lindex $taps $n] $band_y "tap_$n"] net count
        dict set tap_nets $n [list $net [expr {$stages + $count}]]
    }
}
puts "cts: trunk of $trunk_count inverters, [lindex [dict get $tap_nets 0] 1] from the pin to each tap"

# drops at each column
# the partition's pin gets a driver of its own beside it, the column's registers a tree that is delayed
# below so that they are clocked with the partition's registers
set tree_nets {}
set group_drivers {}
for {set n 0} {$n < $columns} {incr n} {
    set tap_net [lindex [dict get $tap_nets $n] 0]

    set pin [dict get $port_pins $n]
    lassign [centre $pin] x y
    set driver [add_cell BUFx12f_ASAP7_75t_L "clk_port_drive_$n" $x [expr {$port_top + [dbu 2.2]}]]
    [$driver findITerm A] connect $tap_net
    set net [add_net "clk_core_port_$n"]
    [$driver findITerm Y] connect $net
    $pin connect $net

    foreach {kind sinks} [list band [dict get $band_sinks $n] gates [dict get $gate_sinks $n]] {
        if {[llength $sinks] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach iterm $sinks {
            lassign [centre [$iterm getInst]] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        set x [expr {$x / [llength $sinks]}]
        set y [expr {$y / [llength $sinks]}]
        set driver [add_cell BUFx4_ASAP7_75t_L "clk_${kind}_drive_$n" $x $y]
        [$driver findITerm A] connect $tap_net
        set net [add_net "clk_core_${kind}_$n"]
        [$driver findITerm Y] connect $net
        foreach iterm $sinks {
            $iterm connect $net
        }
        lappend tree_nets [$net getName]
        dict set group_drivers "${kind}_$n" $driver
    }
}

# gated nets and clk_cfg get trees of their own
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
dict set group_drivers cfg $divider

# group sinks, by the registers and memories they clock
set group_pins {}
foreach group [dict keys $group_drivers] {
    set pins {}
    set driver [dict get $group_drivers $group]
    set output [expr {$group eq "cfg" ? "GCLK" : "Y"}]
    foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$gated getInst] ne $inst} {
                    lappend pins "[[$gated getInst] getName]/[[$gated getMTerm] getName]"
                }
            }
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set group_pins $group $pins
}
foreach memory $memories {
    lassign $memory column inst mterm
    dict lappend group_pins band_$column "[$inst getName]/[$mterm getName]"
}

# legal places for the trunk and the drivers before the tree is built around them
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_port_drive_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# trees below the taps
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf BUFx4_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable -apply_ndr none

# memories onto the register tree
# Each gets a buffer of its own beside its clock pin, fed from the net that feeds the leaf buffer of
# the nearest flop, so that it sits one leaf level down like the flops.
set memory_count 0
foreach memory $memories {
    lassign $memory column inst mterm
    lassign [centre [$inst findITerm [$mterm getName]]] x y
    set best ""
    foreach name [dict get $group_pins band_$column] {
        set sink [$block findInst [file dirname $name]]
        if {$sink eq "NULL" || [string match fakeram* [[$sink getMaster] getName]]} {
            continue
        }
        lassign [centre $sink] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf [[$sink findITerm CLK] getNet]
        }
    }
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set driver [add_cell BUFx4_ASAP7_75t_L "clk_memory_drive_[incr memory_count]" $x [expr {$y + [dbu 1.5]}]]
    [$driver findITerm A] connect $parent
    set net [add_net "clk_memory_$memory_count"]
    [$driver findITerm Y] connect $net
    [$inst findITerm [$mterm getName]] connect $net
    puts "cts: [$inst getName] from [$parent getName]"
}
detailed_placement

# delay of each group
# Buffers go in at the root of each group's tree until its registers are clocked with the partition's
# registers, and the cfg registers at their own target.
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc
# clk_cfg is held 30 ps under its 420 ps limit
set cfg_target 390.0
set delay_master BUFx2_ASAP7_75t_R

proc mean_arrival {pins} {
    set arrivals {}
    foreach name $pins {
        lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set ::spread [format "%.1f to %.1f" [lindex $arrivals 0] [lindex $arrivals end]]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc port_arrival {} {
    set total 0.0
    foreach pin [dict values $::port_pins] {
        set total [expr {$total + [get_property [get_pins [[$pin getInst] getName]/clk_core] arrival_max_rise]}]
    }
    return [expr {$total / [dict size $::port_pins]}]
}

# A group takes half its estimated buffers in the first round, which gives the delay of one buffer
# there, and the rest after; a group past its target gives buffers back.
proc add_delay {group} {
    set driver [dict get $::group_drivers $group]
    set output [expr {$group eq "cfg" ? "GCLK" : "Y"}]
    set net [[$driver findITerm $output] getNet]
    lassign [centre $driver] x y
    set name "clk_delay_${group}_[incr ::delay_count]"
    set buffer [add_cell $::delay_master $name $x $y]
    set buffered [add_net "clock_delay_${group}_$::delay_count"]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    dict lappend ::delay_buffers $group $buffer
}
proc remove_delay {group} {
    set buffers [dict get $::delay_buffers $group]
    set buffer [lindex $buffers end]
    dict set ::delay_buffers $group [lrange $buffers 0 end-1]
    set net [[$buffer findITerm A] getNet]
    set buffered [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$buffered getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $buffered
}

set delay_count 0
set delay_buffers {}
foreach group [dict keys $group_drivers] {
    dict set delay_buffers $group {}
    dict set unit $group 20.0
}
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set target [expr {[port_arrival] + $port_insertion}]
    set changed 0
    foreach group [dict keys $group_drivers] {
        set goal [expr {$group eq "cfg" ? $cfg_target : $target}]
        set arrival [mean_arrival [dict get $group_pins $group]]
        if {$round == 1 && [llength [dict get $delay_buffers $group]] > 0} {
            dict set unit $group [expr {($arrival - [dict get $first $group]) / [llength [dict get $delay_buffers $group]]}]
        }
        dict set first $group $arrival
        set count [expr {int(floor(($goal - $arrival) / [dict get $unit $group] + 0.5))}]
        if {$round == 0} {
            set count [expr {$count / 2}]
        }
        set count [expr {max($count, -[llength [dict get $delay_buffers $group]])}]
        puts [format "cts: round %d %-8s mean %6.1f ps (%s), target %6.1f ps, %+d buffers of %.1f ps" \
            $round $group $arrival $::spread $goal $count [dict get $unit $group]]
        for {set i 0} {$i < $count} {incr i} {
            add_delay $group
        }
        for {set i 0} {$i > $count} {incr i -1} {
            remove_delay $group
        }
        if {$count != 0} {
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
    detailed_placement
}

check_placement -verbose
write_db $::env(TOP_BUILD)/cts/4_1_tree.odb
