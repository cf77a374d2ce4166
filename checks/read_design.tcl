source [file dirname [info script]]/figure.tcl

set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)

suppress_msg 1212

# libraries, every Vt at the corner
# The sequential views come from build/checks/liberty, where the clock gates' arc condition is
# removed: OpenSTA passes no edge through a gate whose enable is held, which leaves the registers
# behind the gates without a clock in the shift mode.
foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
        read_liberty [need $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz]
    }
    read_liberty [need $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz]
    read_liberty [need $::env(CHECK_LIBERTY)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}
read_liberty [need $kit/lib/NLDM/fakeram7_64x256.lib]
read_liberty [need $kit/lib/NLDM/fakeram7_128x64.lib]

# netlists and parasitics
# At the top the partition is linked from its own netlist, so each copy takes the partition's
# parasitics under its instance path. A partition database, as the self-test moves registers in,
# is timed on parasitics estimated from its placement instead.
if {[info exists ::env(CHECK_PORT_DATABASE)]} {
    read_db [need $::env(CHECK_PORT_DATABASE)]
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set sdc flow/bpp_port/$mode.sdc
} elseif {$level eq "top"} {
    read_verilog [need $::env(CHECK_PORT_NETLIST)]
    read_verilog [need $::env(CHECK_TOP_NETLIST)]
    link_design antalya_bpp
    read_spef [need $::env(CHECK_TOP_SPEF)]
    for {set n 0} {$n < 8} {incr n} {
        read_spef -path u_port$n [need $::env(CHECK_PORT_SPEF)]
    }
    set sdc flow/antalya_bpp/$mode.sdc
} else {
    read_verilog [need $::env(CHECK_PORT_NETLIST)]
    link_design bpp_port
    read_spef [need $::env(CHECK_PORT_SPEF)]
    set sdc flow/bpp_port/$mode.sdc
}

# constraints with the clock tree built
set ::clock_tree_built 1
read_sdc [need $sdc]

# crossings inside the partitions
# The top's constraints see no path between clk_core and a port clock, because the two meet only
# inside a partition. Timed flat, each copy's crossings keep the bounds of the partition's own
# constraints: one core period without clock latency, and no hold check between unrelated clocks.
# The bounds start at registers: a top pin that the tester drives in shift against clk_core, such as
# rst_n, keeps its own budget at the registers of a port clock that it reaches.
if {$level eq "top"} {
    set core_registers [all_registers -clock clk_core]
    for {set n 0} {$n < 8} {incr n} {
        set port_registers [all_registers -clock clk_port$n]
        set_max_delay 960 -ignore_clock_latency -from $port_registers -to [get_clocks clk_core]
        set_false_path -hold -from $port_registers -to [get_clocks clk_core]
        set_max_delay 960 -ignore_clock_latency -from $core_registers -to [get_clocks clk_port$n]
        set_false_path -hold -from $core_registers -to [get_clocks clk_port$n]
    }
}

# every net with a load must carry parasitics, unless it is held constant
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [sta::find_port_pin $name]
    }
    if {$pin eq "NULL"} {
        lappend missing $name
        continue
    }
    set loads [sta::get_pins -quiet -of_objects [sta::get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend missing $name
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || [llength $missing]} {
    puts "FAIL parasitics miss [llength $missing] loaded drivers: [lrange $missing 0 9]"
    exit 1
}
