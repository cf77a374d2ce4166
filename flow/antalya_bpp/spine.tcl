source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(SPINE_DATABASE)
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]
set spine $::env(SPINE_OUT)

# spine nets
# The pin's net, the trunk and the partition drops are routed here on their own, before any signal net,
# and the signal route later takes their wires as special wiring. Every other net leaves this session.
set spine_nets {}
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[regexp {^(clk_core|clock_trunk_.*|clk_core_port_[0-9]+)$} [$net getName]]} {
        lappend spine_nets $net
    } else {
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "spine: [llength $spine_nets] nets kept, $removed removed"

# route
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M6-$::env(TOP_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $spine/drc.rpt -verbose 1
foreach net $spine_nets {
    if {[$net getWire] eq "NULL"} {
        error "spine: [$net getName] has no wire"
    }
}
write_db $spine/spine.odb
write_def $spine/spine.def

# extracted parasitics
# The kit's technology LEF gives the vias no resistance. setRC.tcl sets the values that sign-off uses, which
# make the trunk about 10% slower than an extraction without them.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spine/spine.spef
read_spef $spine/spine.spef

# clk_core as the functional constraints give it, which cannot be read here with the other nets gone
create_clock -name clk_core -period 960 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# partition insertion, from its timing model
set model [open [lsearch -inline $::env(TOP_SLOW_LIBS) *bpp_port*]]
set text [read $model]
close $model
regexp -start [string first {pin("clk_core")} $text] {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)} \
    $text -> port_insertion

# segments at SS with OCV
# Each column's chain is walked back from the partition pin to clk_core, and each node is read on the edge
# that reaches the partition pin as a rising edge.
proc driver_input {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [[$driver getInst] findITerm A]
}
proc arrival {iterm inversions} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
}
puts "spine segments at SS with OCV, ps"
puts [format "%-8s %8s %8s %8s %8s %8s %8s %8s" column centre "to tap" "to pin" "at pin" partition flat stages]
set worst 0.0
for {set n 0} {$n < 8} {incr n} {
    set chain {}
    set iterm [[$block findInst u_port$n] findITerm clk_core]
    while {$iterm ne ""} {
        set chain [linsert $chain 0 $iterm]
        set iterm [driver_input $iterm]
    }
    set inverters 0
    foreach iterm $chain {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            incr inverters
        }
    }
    set before 0
    foreach iterm $chain {
        set name [[$iterm getInst] getName]
        if {$name eq "u_port$n"} {
            set pin [arrival $iterm [expr {$inverters - $before}]]
        } elseif {[string match clk_port_drive_* $name]} {
            set tap [arrival $iterm [expr {$inverters - $before}]]
        } elseif {![info exists centre_$n] && [regexp {^clk_trunk_[0-9]+_[0-9]+_} $name]} {
            set centre_$n [arrival $iterm [expr {$inverters - $before}]]
        }
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            incr before
        }
    }
    set centre [set centre_$n]
    set flat [expr {$pin + $port_insertion}]
    set worst [expr {max($worst, $flat)}]
    puts [format "%-8d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8d" $n $centre [expr {$tap - $centre}] \
        [expr {$pin - $tap}] $pin $port_insertion $flat [expr {[llength $chain] - 1}]]
}
puts [format "spine: latest partition register %.1f ps, partition insertion %.1f ps from its model" $worst $port_insertion]

# wire of each net, by layer
proc wire_length {net} {
    set lengths {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {![$shape isVia]} {
                set dx [expr {[$shape xMax] - [$shape xMin]}]
                set dy [expr {[$shape yMax] - [$shape yMin]}]
                dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy)}]
            }
        }
    }
    set text {}
    dict for {layer length} $lengths {
        lappend text [format "%s %.1f" $layer [ord::dbu_to_microns $length]]
    }
    return [join [lsort $text] ", "]
}
foreach net $spine_nets {
    set length [wire_length $net]
    set rule [$net getNonDefaultRule]
    puts [format "spine net %-28s %-44s %s" [$net getName] $length [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
}
