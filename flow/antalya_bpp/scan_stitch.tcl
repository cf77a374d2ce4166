source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(TOP_BUILD)/cts/4_1_tree.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order by location: bins of two microns along the strip, with y rising and falling in turn, so
# that each link is short. Items are {x y payload}.
proc snake {items direction} {
    set bin [ord::microns_to_dbu 2.0]
    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set column [expr {int($x) / $bin}]
        if {$direction < 0} {
            set column [expr {-$column}]
        }
        if {$column % 2} {
            set y [expr {-$y}]
        }
        lappend keyed [list $column $y $payload]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# The tree is built, so the flops are taken leaf by leaf and each link stays within one leaf's skew. The
# leaves go in the order of their centres and the flops of each leaf in the order of their places.
proc leaves {insts} {
    set members {}
    foreach inst $insts {
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set items {}
    dict for {leaf flops} $members {
        set x 0.0
        set y 0.0
        foreach inst $flops {
            lassign [centre $inst] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        lappend items [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $flops]
    }
    return $items
}
proc by_leaf {items direction} {
    set ordered {}
    foreach flops [snake $items $direction] {
        set places {}
        foreach inst $flops {
            lappend places [concat [centre $inst] [list $inst]]
        }
        lappend ordered {*}[snake $places $direction]
    }
    return $ordered
}

# scan flops by clock
# all_registers -clock clk_core also lists the clk_cfg registers, so those are taken out first
set cfg_flops {}
foreach register [all_registers -clock clk_cfg -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend cfg_flops $inst
    }
}
set core_flops {}
foreach register [all_registers -clock clk_core -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $cfg_flops $inst] < 0} {
        lappend core_flops $inst
    }
}

puts "scan_stitch: [llength $cfg_flops] flops on clk_cfg, [llength $core_flops] on clk_core"

# chain order
# the core registers run east along the upper half of the band and back west along the lower half, so
# that the chain ends beside scan_out
set items [leaves $core_flops]
set heights [lsort -real [lmap item $items {lindex $item 1}]]
set middle [lindex $heights [expr {[llength $heights] / 2}]]
set upper {}
set lower {}
foreach item $items {
    if {[lindex $item 1] >= $middle} {
        lappend upper $item
    } else {
        lappend lower $item
    }
}
set cfg_order [by_leaf [leaves $cfg_flops] 1]
set core_order [concat [by_leaf $upper 1] [by_leaf $lower -1]]

# The last flop must not be the first stage of a synchronizer, so one whose data comes from an
# asynchronous pin is moved back along the chain.
proc reads_reset_pin {inst} {
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
        if {[regexp {^(rst_n|rst_cfg_n|port[0-9]_rst_n)$} [get_full_name $start]]} {
            return 1
        }
    }
    return 0
}
for {set end [expr {[llength $core_order] - 1}]} {[reads_reset_pin [lindex $core_order $end]]} {incr end -1} {
    puts "scan_stitch: [[lindex $core_order $end] getName] reads an asynchronous pin and does not end the chain"
}
if {$end < [llength $core_order] - 1} {
    set moved [lrange $core_order [expr {$end + 1}] end]
    set core_order [concat [lrange $core_order 0 [expr {$end - 1}]] $moved [list [lindex $core_order $end]]]
}

# scan input tree
# the placer buffered scan_in to every SI pin; those buffers lose their loads below and are removed
set scan_input [[$block findBTerm scan_in] getNet]
set old_nets {}
foreach inst [concat $cfg_order $core_order] {
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    if {$net ne "NULL" && $net ne $scan_input} {
        dict set old_nets [$net getName] 1
    }
    $pin disconnect
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# lockup latch
# it passes the last bit of a part of the chain on while its own clock is low
proc lockup {name flop} {
    set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
    lassign [centre $flop] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect [output_net $flop QN]
    set net [odb::dbNet_create [ord::get_db_block] [string map {u_scan_ scan_} $name]]
    [$latch findITerm Q] connect $net
    return $net
}

# stitching
# scan_in and scan_out are timed against the core registers, so the chain starts and ends with them. The
# core registers at the west end of the lower half are taken last, behind the cfg registers and a lockup
# latch on the cfg clock, which is about 300 ps ahead of the core registers in shift.
set last_leaf [[[lindex $core_order end] findITerm CLK] getNet]
set split [llength $core_order]
while {$split > 1 && [[[lindex $core_order [expr {$split - 1}]] findITerm CLK] getNet] eq $last_leaf} {
    incr split -1
}
set previous $scan_input
set lockups {}
foreach {part name} [list [lrange $core_order 0 [expr {$split - 1}]] "" $cfg_order u_scan_lockup_cfg \
                         [lrange $core_order $split end] ""] {
    foreach inst $part {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    if {$name ne "" && [llength $part]} {
        set previous [lockup $name [lindex $part end]]
        lappend lockups $name
    }
}

# scan_out, through its port buffer, which the tie cell drove until now
set scan_output [[$block findBTerm scan_out] getNet]
set port_buffer [[lindex [$scan_output getITerms] 0] getInst]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $previous

# unloaded buffers of the old scan input tree
set removed 0
set again 1
while {$again} {
    set again 0
    foreach name [dict keys $old_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset old_nets $name
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            dict unset old_nets $name
            if {$driver ne ""} {
                dict set old_nets [[[$driver findITerm A] getNet] getName] 1
                odb::dbInst_destroy $driver
                incr removed
            }
            odb::dbNet_destroy $net
            set again 1
        }
    }
}
puts "scan_stitch: $removed buffers of the old scan input tree removed"

detailed_placement
check_placement -verbose

# chain list for the shift simulation: position, flop, clock and the parity of the inversions from
# scan_in, since every SDFH passes QN to the next scan input
set list [open $::env(TOP_BUILD)/scan/chain.txt w]
set position 0
set parity 0
foreach inst [concat [lrange $core_order 0 [expr {$split - 1}]] $cfg_order [lrange $core_order $split end]] {
    set clock [expr {[lsearch -exact $cfg_flops $inst] >= 0 ? "clk_cfg" : "clk_core"}]
    puts $list "$position [string map {\\ {}} [$inst getName]] $clock $parity"
    incr position
    set parity [expr {1 - $parity}]
}
close $list
puts "scan_stitch: chain of $position flops and the latches $lockups, scan_out parity $parity"

write_db $::env(TOP_BUILD)/scan/4_2_scan.odb
