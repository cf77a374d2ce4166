set views $::env(TOP_BUILD)/views
file mkdir $views

read_db $::env(PORT_DATABASE)

# the layout abstract needs no timing
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/bpp_port.lef
    exit
}

# one corner per session, so that the fast view keeps its own clock-to-output
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}

# the partition's constraints without its driving cells, since write_timing_model counts the clock
# port's driver into every arc
set source [open flow/bpp_port/func.sdc]
set constraints [read $source]
close $source
set sdc [open $views/bpp_port_view.sdc w]
foreach line [split [string map [list "\\\n" " "] $constraints] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sdc $line
    }
}
close $sdc
read_sdc $views/bpp_port_view.sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The model holds the partition's own latency, not the source's. The placed partition has no tree yet,
# so its clk_core registers are given the insertion that its tree is built to.
set_clock_latency -source 0 [all_clocks]
set_clock_latency $::env(PORT_CLOCK_TARGET) [get_clocks clk_core]
set model $views/bpp_port_$::env(VIEW).lib
write_timing_model -library_name bpp_port_$::env(VIEW) -cell_name bpp_port $model

# The placed partition has no clock tree yet, so write_timing_model takes its unbuffered gated clocks as
# a clock tree path of over a nanosecond, while it times the arcs with ideal clocks. The top, with ideal
# clocks too, would subtract that path from every arc, so the tree paths are set to the latencies given
# above: the target on clk_core, zero on clk_port.
set file [open $model]
set text [read $file]
close $file
set tree_path {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
set count [regsub -all $tree_path $text {\10.00000\20.00000} text]
regexp -indices {pin\("?clk_core"?\)} $text clock_pin
set core_pin [string range $text [lindex $clock_pin 0] end]
set target [format %.5f $::env(PORT_CLOCK_TARGET)]
regsub -all $tree_path [string range $core_pin 0 [string first "pin(" $core_pin 4]] \
    "\\1$target\\2$target" core_block
set text [string replace $text [lindex $clock_pin 0] [expr {[lindex $clock_pin 0] + [string first "pin(" $core_pin 4]}] \
    $core_block]
puts "abstract: $count clock tree paths set, clk_core to $target ps"
set file [open $model w]
puts -nonewline $file $text
close $file
