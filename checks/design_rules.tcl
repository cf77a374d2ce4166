source [file dirname [info script]]/figure.tcl

# cell roles by the kit's master names
set roles [dict create]
proc role {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::roles $name]} {
        return [dict get $::roles $name]
    }
    switch -glob -- $name {
        SDF* - DFF* - ASYNC_DFF* {set role flop}
        DLL* - DHL* {set role latch}
        ICG* {set role gate}
        BUF* - HB* {set role buffer}
        INV* - CKINVDC* {set role inverter}
        TIEHI* - TIELO* {set role tie}
        fakeram7_* {set role memory}
        bpp_port {set role partition}
        default {set role [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} ? "filler" : "logic"}]}
    }
    dict set ::roles $name $role
    return $role
}

proc pin {inst name} {
    return [$inst findITerm $name]
}

proc pin_net {inst name} {
    set iterm [$inst findITerm $name]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the port or the cell output that drives a net
proc driver {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] ne "OUTPUT"} {
            return [list port $term]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# A clock pin's source: the clock port behind it, the inversions on the way and the clock gates passed.
# Anything but buffers, inverters and library clock gates ends the walk and is named as the source.
proc clock_path {net} {
    if {$net eq "NULL"} {
        return {open 0 {}}
    }
    set key [$net getName]
    if {[dict exists $::clock_paths $key]} {
        return [dict get $::clock_paths $key]
    }
    lassign [driver $net] kind from
    if {$kind eq "port"} {
        set result [list [$from getName] 0 {}]
    } elseif {$kind eq ""} {
        set result {open 0 {}}
    } else {
        set inst [$from getInst]
        switch [role $inst] {
            buffer {
                set result [clock_path [pin_net $inst A]]
            }
            inverter {
                lassign [clock_path [pin_net $inst A]] root inversions gates
                set result [list $root [expr {$inversions + 1}] $gates]
            }
            gate {
                lassign [clock_path [pin_net $inst CLK]] root inversions gates
                set result [list $root $inversions [linsert $gates end $inst]]
            }
            default {
                set result [list "cell [$inst getName]" 0 {}]
            }
        }
    }
    dict set ::clock_paths $key $result
    return $result
}

# clock domain: the port, or the generated clk_cfg behind the divider's gate
proc domain {root gates} {
    foreach gate $gates {
        if {[[pin_net $gate GCLK] getName] eq "clk_cfg"} {
            return clk_cfg
        }
    }
    return $root
}

# The next scan element behind a net, through buffers and inverters: a scan input, a lockup latch, a
# partition's scan input or a port. Functional loads are passed over.
proc scan_next {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match *scan_out* [$term getName]]} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            switch [role $inst] {
                flop {
                    if {$pin_name eq "SI"} {
                        lappend found [list flop $inst]
                    }
                }
                latch {
                    if {$pin_name eq "D"} {
                        lappend found [list latch $inst]
                    }
                }
                partition {
                    if {[string match scan_in* $pin_name]} {
                        lappend found [list partition "[$inst getName]/$pin_name"]
                    }
                }
                buffer - inverter {
                    lappend queue [output_net $inst]
                }
            }
        }
    }
    return $found
}

# the ports behind a pin through any cells but sequential ones, and the sequential cells met
proc cone {net} {
    set ports {}
    set cells {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lassign [driver $net] kind from
        if {$kind eq "port"} {
            lappend ports [$from getName]
        } elseif {$kind eq "pin"} {
            set inst [$from getInst]
            if {[role $inst] in {flop latch gate memory partition}} {
                lappend cells [$inst getName]
                continue
            }
            if {[role $inst] eq "tie"} {
                lappend cells [[$inst getMaster] getName]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    return [list [lsort -unique $ports] [lsort -unique $cells]]
}

proc fault {message} {
    puts "FAIL $message"
    set ::failed 1
}

# highest routing level of every signal and supply shape
proc top_routing_layer {block} {
    set highest 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$op == $::odb::dbWireDecoder_TECH_VIA} {
                    set layer [[$decoder getTechVia] getTopLayer]
                } elseif {$op == $::odb::dbWireDecoder_VIA} {
                    set layer [[$decoder getVia] getTopLayer]
                } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                       $::odb::dbWireDecoder_SHORT]} {
                    set layer [$decoder getLayer]
                } else {
                    continue
                }
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
    }
    return $highest
}

proc first_of {block role pin_name} {
    foreach inst [$block getInsts] {
        if {[role $inst] eq $role && [pin $inst $pin_name] ne "NULL"} {
            return $inst
        }
    }
    error "no $role with $pin_name"
}

# planted faults for the self-test, on the partition only
proc plant {block fault} {
    switch $fault {
        scan {
            # the scan input of the 100th flop behind scan_in[0] left open
            set net [[$block findBTerm {scan_in[0]}] getNet]
            for {set position 0} {$position < 100} {incr position} {
                lassign [lindex [scan_next $net] 0] kind inst
                set net [output_net $inst]
            }
            [pin $inst SI] disconnect
            puts "planted: scan input of [$inst getName] left open"
        }
        edge {
            # a buffer of the clk_core tree swapped for an inverter
            foreach inst [$block getInsts] {
                set net [output_net $inst]
                if {[role $inst] ne "buffer" || $net eq "NULL" || ![string match *clk_core* [$net getName]]} continue
                regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
                set inverter [[$block getDataBase] findMaster INVx4_ASAP7_75t_$flavour]
                if {$inverter eq "NULL"} continue
                $inst swapMaster $inverter
                puts "planted: [$inst getName] drives [$net getName] through [$inverter getName]"
                return
            }
        }
        reset {
            # a reset synchronizer's clear taken from a functional register
            set register [first_of $block flop SI]
            set stage [first_of $block flop RESETN]
            [pin $stage RESETN] disconnect
            [pin $stage RESETN] connect [output_net $register]
            puts "planted: [$stage getName] cleared by [$register getName]"
        }
        gate {
            # a clock gate's test enable taken from a functional register
            set register [first_of $block flop SI]
            set gate [first_of $block gate SE]
            [pin $gate SE] disconnect
            [pin $gate SE] connect [output_net $register]
            puts "planted: test enable of [$gate getName] from [$register getName]"
        }
        layer {
            # one supply stripe on M6 over the partition
            set net [$block findNet VDD]
            set swire [odb::dbSWire_create $net ROUTED]
            set layer [[[$block getDataBase] getTech] findLayer M6]
            set core [$block getCoreArea]
            odb::dbSBox_create $swire $layer [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 288}] STRIPE
            puts "planted: a VDD stripe on M6"
        }
    }
}

proc check_level {block level layer_limit} {
    set ::clock_paths [dict create]
    set clock_ports {}
    foreach term [$block getBTerms] {
        if {[string match clk* [$term getName]] && [$term getIoType] eq "INPUT"} {
            lappend clock_ports [$term getName]
        }
    }

    # scan chains, from every scan input port and every partition scan output
    set starts {}
    foreach term [$block getBTerms] {
        if {[string match *scan_in* [$term getName]]} {
            lappend starts [$term getName] [$term getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[role $inst] ne "partition"} continue
        foreach iterm [$inst getITerms] {
            if {[string match scan_out* [[$iterm getMTerm] getName]]} {
                lappend starts "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
            }
        }
    }
    set on_chain [dict create]
    set lockups [dict create]
    set partition_inputs [dict create]
    foreach {start net} $starts {
        set length 0
        set clocks {}
        set end ""
        while {$end eq ""} {
            set next [scan_next $net]
            if {[llength $next] != 1} {
                fault "$level chain from $start: [llength $next] scan loads after $length flops"
                set end "a break"
                break
            }
            lassign [lindex $next 0] kind object
            switch $kind {
                flop {
                    if {[dict exists $on_chain [$object getName]]} {
                        fault "$level chain from $start passes [$object getName] twice"
                        set end "a loop"
                        break
                    }
                    dict set on_chain [$object getName] $start
                    incr length
                    lappend clocks [lindex [clock_path [pin_net $object CLK]] 0]
                    set net [output_net $object]
                }
                latch {
                    dict set lockups [$object getName] $start
                    set net [output_net $object]
                }
                partition {
                    dict set partition_inputs $object $start
                    set end $object
                }
                port {
                    set end $object
                }
            }
        }
        set clocks [lsort -unique $clocks]
        if {$length} {
            puts "$level chain $start to $end: $length flops on [join $clocks {, }]"
        } else {
            puts "$level chain $start to $end"
        }
        if {[llength $clocks] > 1} {
            fault "$level chain from $start mixes the clocks $clocks"
        }
    }
    foreach inst [$block getInsts] {
        if {[role $inst] ne "partition"} continue
        foreach iterm [$inst getITerms] {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[string match scan_in* [[$iterm getMTerm] getName]] && ![dict exists $partition_inputs $name]} {
                fault "$level: no chain reaches $name"
            }
        }
    }

    # flops off the chains need an asynchronous clear, for which the kit has no scan flop
    set flops 0
    set unexplained 0
    set asynchronous {}
    foreach inst [$block getInsts] {
        if {[role $inst] ne "flop"} continue
        incr flops
        set clear [expr {[pin $inst RESETN] ne "NULL" || [pin $inst SETN] ne "NULL"}]
        if {$clear} {
            lappend asynchronous $inst
        }
        if {[dict exists $on_chain [$inst getName]]} continue
        if {$clear} {
            puts "$level off the chains: [$inst getName], asynchronous clear"
        } else {
            fault "$level: [$inst getName] is on no chain"
            incr unexplained
        }
    }
    set chained [dict size $on_chain]
    puts [format "%s: %d of %d flops on the chains, %.2f%%" $level $chained $flops [expr {100.0 * $chained / $flops}]]
    figure scan_unexplained_${level} $unexplained [expr {$unexplained == 0 && $flops > 0}]

    # clock pins: a clock port behind each, rising edge, and only library gates on the way
    set falling 0
    set gated 0
    set domains [dict create]
    foreach inst [$block getInsts] {
        switch [role $inst] {
            flop - latch - gate {set pins {CLK}}
            memory {set pins {clk}}
            partition {set pins {clk_core clk_port}}
            default {continue}
        }
        foreach pin_name $pins {
            lassign [clock_path [pin_net $inst $pin_name]] root inversions gates
            if {$root ni $clock_ports} {
                fault "$level: clock of [$inst getName]/$pin_name comes from $root"
                continue
            }
            set polarity [expr {$inversions % 2}]
            if {[role $inst] eq "latch"} {
                # DLL is open while its clock is low, so it passes data on the falling edge
                set polarity [expr {[string match DLL* [[$inst getMaster] getName]] ? !$polarity : $polarity}]
            }
            if {$polarity} {
                if {[dict exists $lockups [$inst getName]]} {
                    puts "$level falling edge: [$inst getName] ([[$inst getMaster] getName]) on $root, lockup latch of the chain from [dict get $lockups [$inst getName]]"
                } else {
                    fault "$level: [$inst getName]/$pin_name takes the falling edge of $root"
                    incr falling
                }
            }
            if {[role $inst] eq "flop"} {
                dict lappend domains [domain $root $gates] $inst
                foreach gate $gates {
                    if {[[pin_net $gate GCLK] getName] ne "clk_cfg"} {
                        incr gated
                        break
                    }
                }
            }
        }
    }
    figure falling_edge_unexplained_${level} $falling [expr {$falling == 0}]

    # clock gates: the wrapper's library cell, an enable from logic, the test enable from the test pins
    set gates 0
    set gate_faults 0
    foreach inst [$block getInsts] {
        if {[role $inst] ne "gate"} continue
        incr gates
        lassign [cone [pin_net $inst ENA]] ports cells
        set sources [concat $ports [lsearch -all -inline -not $cells TIE*]]
        if {![regexp {[./]u_cell$} [$inst getName]] || [llength $sources] == 0} {
            fault "$level: clock gate [$inst getName] has no enable from logic"
            incr gate_faults
        }
        lassign [cone [pin_net $inst SE]] ports cells
        if {[llength $ports] == 0 || [llength [lsearch -all -inline -not -regexp $ports {^(test_mode|scan_en)$}]]} {
            fault "$level: test enable of clock gate [$inst getName] comes from $ports $cells"
            incr gate_faults
        }
    }
    puts [format "%s: %d library clock gates, %d of %d flops behind an enable gate, %.1f%%" $level $gates $gated \
        $flops [expr {100.0 * $gated / $flops}]]
    figure clock_gate_faults_${level} $gate_faults [expr {$gate_faults == 0 && $gates > 0}]

    # Asynchronous clears are allowed only in reset synchronizers: set tied off, clear from reset pins
    # or another synchronizer's stage (with the test-mode bypass), and every clock domain with flops has
    # one.
    set synchronizers [dict create]
    set reset_faults 0
    set stages [dict create]
    foreach inst $asynchronous {
        dict set stages [$inst getName] 1
    }
    foreach inst $asynchronous {
        lassign [cone [pin_net $inst SETN]] set_ports set_cells
        lassign [cone [pin_net $inst RESETN]] ports cells
        set tied [expr {[llength $set_ports] == 0 && [llength $set_cells] == 1 && [string match TIEHI* $set_cells]}]
        set others {}
        foreach cell $cells {
            if {![dict exists $stages $cell]} {
                lappend others $cell
            }
        }
        set from_pins [expr {[llength $others] == 0 && [llength [lsearch -all -inline -regexp $ports rst]] > 0
                             && [llength [lsearch -all -inline -not -regexp $ports {rst|^test_mode$}]] == 0}]
        if {!$tied || !$from_pins} {
            fault "$level: [$inst getName] is cleared from $ports $cells and set from $set_cells"
            incr reset_faults
            continue
        }
        lassign [clock_path [pin_net $inst CLK]] root inversions gate_list
        set group [regsub {(\\?\[\d+\\?\])?\$_DFF.*$} [$inst getName] ""]
        set group [regsub {[./]stages$} $group ""]
        dict set synchronizers $group [list [domain $root $gate_list] $ports]
    }
    dict for {group properties} $synchronizers {
        lassign $properties clock ports
        puts "$level synchronizer $group on $clock, cleared by [join $ports {, }]"
    }
    set bare 0
    dict for {clock members} $domains {
        set count 0
        dict for {group properties} $synchronizers {
            if {[lindex $properties 0] eq $clock} {
                incr count
            }
        }
        puts "$level domain $clock: [llength $members] flops, $count synchronizers"
        if {$count == 0} {
            fault "$level: domain $clock releases through no synchronizer of its own"
            incr bare
        }
    }
    figure reset_faults_${level} [expr {$reset_faults + $bare}] [expr {$reset_faults + $bare == 0}]

    set highest [top_routing_layer $block]
    figure routing_layer_${level} $highest [expr {$highest > 0 && $highest <= $layer_limit}]
}

set port_database [odb::dbDatabase_create]
odb::read_db $port_database [need $::env(CHECK_PORT_DATABASE)]
set port_block [[$port_database getChip] getBlock]
if {[info exists ::env(CHECK_FAULT)]} {
    set ::clock_paths [dict create]
    plant $port_block $::env(CHECK_FAULT)
}
check_level $port_block bpp_port 5

if {![info exists ::env(CHECK_FAULT)]} {
    read_db [need $::env(CHECK_TOP_DATABASE)]
    check_level [ord::get_db_block] antalya_bpp 7
}

finish
