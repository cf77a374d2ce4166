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

# the trunk runs in the wider of the two strips that the burst buffers leave in the band, above
# the partitions or below the north rows
set memory_top 0
set memory_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[string match fakeram7_64x256* [[$inst getMaster] getName]]} {
        set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
        set memory_bottom [expr {min($memory_bottom, [[$inst getBBox] yMin])}]
    }
}
set row_top 0
foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
if {$memory_bottom - $port_top > $row_top - $memory_top} {
    set band_y [expr {($port_top + $memory_bottom) / 2}]
} else {
    set band_y [expr {($memory_top + $row_top) / 2}]
}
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
# Only the divider's gate is clocked at the pin, ahead of the trunk, so that clk_cfg stays within its
# limit. Its toggle register, cfg_phase and the reset synchronizers are on the tree, because they are
# timed against the pins and the core registers.
set root_net [[$block findBTerm clk_core] getNet]
set divider [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks clk_cfg] sources]]]
set root_sinks [list $divider]
puts "cts: on the root: [lmap inst $root_sinks {$inst getName}]"

# The core trees below the taps use the partition's clock cells, SLVT clock gates and buffers, so that
# the top's registers follow the partition's registers from SS to FF. With the RTL's ICGx1 in RVT and
# small RVT delay buffers, the top's delay below the taps was 158.5 ps at SS but only 89.0 ps at FF,
# against 168 and 119.5 ps inside the partition, so the top's registers led the partition's by 26 ps
# at FF.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $divider} {
        $inst swapMaster $gate_master
    }
}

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

# spine
# SLVT inverters at most 90 um apart, from the pin along the strip between the partitions and the
# memories to the centre of the columns, and from there in balanced halves to each column's tap. Routed
# and extracted, spacings of 130 and 180 um gave the same insertion within 7 ps and twice the spread.
set trunk_master INVx13_ASAP7_75t_SL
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

# An inverter at the pin keeps its net short. The root's own sinks hang on a small inverter of their own
# beside it, so that their wires do not load the trunk's first stage.
lassign [centre [lindex [[$block findBTerm clk_core] getBPins] 0]] pin_x pin_y
set pin_y [expr {$pin_y - [dbu 3]}]
lassign [segment $root_net $pin_x $pin_y $pin_x $pin_y pin] pin_net
set root_inverter [add_cell INVx4_ASAP7_75t_L clk_root_drive $pin_x $pin_y]
[$root_inverter findITerm A] connect $pin_net
set early_net [add_net clk_core_root]
[$root_inverter findITerm Y] connect $early_net
foreach inst $root_sinks {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $root_net} {
            $iterm disconnect
            $iterm connect $early_net
        }
    }
}
set centre_x [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
lassign [segment $pin_net $pin_x $pin_y $centre_x $band_y centre] centre_net stages
incr stages 1
branch $centre_net $centre_x 0 $columns $stages

# every column has the same trunk depth
set tap_stages [lindex [dict get $tap_nets 0] 1]
for {set n 0} {$n < $columns} {incr n} {
    if {[lindex [dict get $tap_nets $n] 1] != $tap_stages} {
        error "cts: column $n has [lindex [dict get $tap_nets $n] 1] trunk stages, column 0 has $tap_stages"
    }
}
puts "cts: trunk of $trunk_count inverters, $tap_stages from the pin to each tap"

# the drops invert where the trunk does, so that every sink sees the pin's edge
if {$tap_stages % 2} {
    set port_master INVx13_ASAP7_75t_SL
    set drop_master INVx13_ASAP7_75t_SL
    set band_master INVx8_ASAP7_75t_SL
} else {
    set port_master BUFx16f_ASAP7_75t_SL
    set drop_master BUFx16f_ASAP7_75t_SL
    set band_master BUFx12f_ASAP7_75t_SL
}

# drops at each column
# The partition's pin gets a driver of its own beside it, the column's registers a tree that is delayed
# below so that they are clocked with the partition's registers. The clock gates of a column are few and
# close together, so one driver beside them feeds their clock pins without a tree of its own.
set tree_nets {}
set group_drivers {}
for {set n 0} {$n < $columns} {incr n} {
    set tap_net [lindex [dict get $tap_nets $n] 0]

    set pin [dict get $port_pins $n]
    lassign [centre $pin] x y
    set driver [add_cell $port_master "clk_port_drive_$n" $x [expr {$port_top + [dbu 2.2]}]]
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
        set master [expr {$kind eq "gates" ? $drop_master : $band_master}]
        set driver [add_cell $master "clk_${kind}_drive_$n" $x $y]
        [$driver findITerm A] connect $tap_net
        set net [add_net "clk_core_${kind}_$n"]
        [$driver findITerm Y] connect $net
        foreach iterm $sinks {
            $iterm connect $net
        }
        if {$kind eq "band"} {
            lappend tree_nets [$net getName]
            dict set group_drivers band_$n $driver
        } else {
            set k 0
            foreach iterm $sinks {
                dict set group_drivers "gate_${n}_[incr k]" [$iterm getInst]
            }
        }
    }
}

# spine wiring rule
# The kit's rules take no even multiple of the 32 nm width on M6 and M7 (M6.W.3 and M7.W.3), so the spine is
# three tracks wide there, at twice the spacing. The pin's net, the trunk and the partition drops take it.
create_ndr -name clock_spine -width {M6:M7 0.096} -spacing {M6:M7 *2}
set spine_nets {}
foreach net [$block getNets] {
    if {[regexp {^(clk_core|clock_trunk_.*|clk_core_port_[0-9]+)$} [$net getName]]} {
        assign_ndr -ndr clock_spine -net [$net getName]
        lappend spine_nets [$net getName]
    }
}
puts "cts: [llength $spine_nets] spine nets"

# gated nets and clk_cfg get trees of their own
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
dict set group_drivers cfg $divider

# group sinks, by the registers they clock
set group_pins {}
foreach group [dict keys $group_drivers] {
    set pins {}
    set driver [dict get $group_drivers $group]
    set output [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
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

# legal places for the trunk and the drivers before the tree is built around them
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_*_drive* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# trees below the taps
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list $clock_buffers -sink_clustering_enable -apply_ndr none
set_dont_use $::env(TOP_DONT_USE)

# memories
# Each memory gets a buffer of its own beside its clock pin, fed from the root of its column's register
# tree, and is delayed as a group of its own to a target ahead of the registers. A memory holds its
# inputs 50 ps after its clock, and clocked with the registers its write inputs from the partitions
# missed hold at FF by up to 24 ps on more than 1,500 pins. Its read and write paths keep over 300 ps
# of setup at SS. After the tree's repair the memories lead the top's registers by about 37 ps at SS and
# 24 ps at FF, and the skew over both levels grows from 62.6 to 73.7 ps at SS.
set memory_lead 50.0
set memory_count 0
foreach memory $memories {
    lassign $memory column inst mterm
    lassign [centre [$inst findITerm [$mterm getName]]] x y
    set parent [[[dict get $group_drivers band_$column] findITerm Y] getNet]
    set driver [add_cell BUFx16f_ASAP7_75t_SL "clk_memory_drive_[incr memory_count]" $x [expr {$y + [dbu 1.5]}]]
    [$driver findITerm A] connect $parent
    set net [add_net "clk_memory_$memory_count"]
    [$driver findITerm Y] connect $net
    [$inst findITerm [$mterm getName]] connect $net
    dict set group_drivers memory_$memory_count $driver
    dict set group_pins memory_$memory_count [list "[$inst getName]/[$mterm getName]"]
    puts "cts: [$inst getName] from [$parent getName]"
}
detailed_placement

# delay of each group
# A group is a column's band registers, the registers behind one clock gate, or a memory. Buffers go
# in until the group's latest register is within one buffer of the partition's latest register, the
# model's insertion behind the pins, and never past it, which keeps the insertion at the partition's.
# The cfg registers and the memories have targets of their own.
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc
# clk_cfg is held 10 ps under its 420 ps limit by the placement's estimate, which read its routed
# registers 30 ps later than extraction did, so that the cfg registers lead the core registers by as
# little as the limit allows
set cfg_target 410.0
set delay_master BUFx16f_ASAP7_75t_SL

proc latest_arrival {pins} {
    set arrivals {}
    foreach name $pins {
        lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set ::spread [format "mean %6.1f ps, from %6.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [lindex $arrivals 0]]
    return [lindex $arrivals end]
}
proc port_arrival {} {
    set total 0.0
    foreach pin [dict values $::port_pins] {
        set total [expr {$total + [get_property [get_pins [[$pin getInst] getName]/clk_core] arrival_max_rise]}]
    }
    return [expr {$total / [dict size $::port_pins]}]
}

# A group takes half its estimated buffers in the first round, which gives the delay of one buffer
# there, and the rest after; a group past its target gives buffers back. The buffers go in ahead of the
# group's driver, so that each drives one input and adds the same delay. The divider's gate takes them
# behind its output instead, which leaves its enable timed against the root clock.
proc add_delay {group} {
    set driver [dict get $::group_drivers $group]
    if {$group eq "cfg"} {
        set net [[$driver findITerm GCLK] getNet]
        set moved {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $driver} {
                lappend moved $iterm
            }
        }
    } else {
        set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        set net [$input getNet]
        set moved [list $input]
    }
    lassign [centre $driver] x y
    set name "clk_delay_${group}_[incr ::delay_count]"
    set buffer [add_cell $::delay_master $name $x $y]
    set buffered [add_net "clock_delay_${group}_$::delay_count"]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $buffered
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

proc balance {groups label} {
    foreach group $groups {
        dict set ::delay_buffers $group {}
        dict set ::unit $group 20.0
    }
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set target [expr {[port_arrival] + $::port_insertion}]
        set changed 0
        set latest {}
        foreach group $groups {
            set goal $target
            if {$group eq "cfg"} {
                set goal $::cfg_target
            } elseif {[string match memory_* $group]} {
                set goal [expr {$target - $::memory_lead}]
            }
            set arrival [latest_arrival [dict get $::group_pins $group]]
            lappend latest $arrival
            # neighbours on a shared driver move a group too, so a measured step outside 10 to 60 ps is not kept
            set buffers [llength [dict get $::delay_buffers $group]]
            if {$round > 0 && $buffers != [dict get $::previous $group]} {
                set step [expr {($arrival - [dict get $::first $group]) / ($buffers - [dict get $::previous $group])}]
                if {$step >= 10.0 && $step <= 60.0} {
                    dict set ::unit $group $step
                }
            }
            dict set ::first $group $arrival
            dict set ::previous $group $buffers
            set count [expr {int(floor(($goal - $arrival) / [dict get $::unit $group]))}]
            if {$round == 0} {
                set count [expr {$count / 2}]
            }
            set count [expr {max($count, -$buffers)}]
            if {$label eq "group"} {
                puts [format "cts: round %d %-9s latest %6.1f ps (%s), target %6.1f ps, %+d buffers of %.1f ps" \
                    $round $group $arrival $::spread $goal $count [dict get $::unit $group]]
            }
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
        set latest [lsort -real $latest]
        puts [format "cts: %s round %d, %d of %d changed, latest registers %.1f to %.1f ps, target %.1f ps" \
            $label $round $changed [llength $groups] [lindex $latest 0] [lindex $latest end] $target]
        if {$changed == 0} {
            break
        }
        detailed_placement
    }
}

set delay_count 0
set delay_buffers {}
balance [dict keys $group_drivers] group

# leaves
# The tree builder leaves up to 80 ps between the leaves of one tree, so each leaf buffer of the core
# trees is then delayed on its own in the same way.
set leaf_drivers {}
set leaf_pins {}
foreach group [dict keys $group_drivers] {
    if {$group eq "cfg" || [string match memory_* $group]} {
        continue
    }
    foreach name [dict get $group_pins $group] {
        set inst [$block findInst [file dirname $name]]
        set driver [[[$inst findITerm [file tail $name]] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver [$driver getInst]
        set leaf [string match BUF* [[$driver getMaster] getName]]
        if {[regexp {^clk_(band|gates|port)_drive_} [$driver getName]]} {
            set leaf 0
        }
        foreach load [[[$driver findITerm Y] getNet] getITerms] {
            if {[regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]] && [$load getInst] ne $driver} {
                set leaf 0
            }
        }
        if {$leaf} {
            dict lappend leaf_pins [$driver getName] $name
            dict set leaf_drivers [$driver getName] $driver
        }
    }
}
foreach leaf [dict keys $leaf_drivers] {
    dict set group_drivers $leaf [dict get $leaf_drivers $leaf]
    dict set group_pins $leaf [dict get $leaf_pins $leaf]
}
balance [dict keys $leaf_drivers] leaf
puts "cts: [llength [dict keys $leaf_drivers]] leaves, $delay_count delay buffers in all"

check_placement -verbose
write_db $::env(TOP_BUILD)/cts/4_1_tree.odb
