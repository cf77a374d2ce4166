source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

define_corners slow fast
read_db $::env(TOP_BUILD)/scan/4_2_scan.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $::env(TOP_DONT_USE)

# the spine's nets take their extracted wires, the others estimates
estimate_parasitics -placement
read_spef $::env(TOP_BUILD)/spine/spine.spef

# The stream and AXI4-Lite budgets count from the register nearest each clock's mean arrival, which is
# chosen when the constraints are read. They are read again on these wires, since the choice made
# without any picked a register about 290 ps earlier.
read_sdc flow/antalya_bpp/func.sdc

# scan enable and test mode stay free, so that the shift paths are repaired with the others
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# electrical limits, then setup and hold at both corners
# Hold is repaired with plain buffers and never at the cost of setup. The cfg registers are clocked
# about 400 ps ahead of the core registers, and the kit's HB delay cells are 2.6 times slower at SS
# than at FF, so the delay that hold needs at FF broke setup at SS by up to 201 ps on the cfg to core
# paths; plain buffers scale by about 1.7.
repair_design
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 50

detailed_placement
check_placement -verbose
write_db $::env(TOP_BUILD)/cts/4_cts.odb

# timing with the clock tree, functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
read_spef $::env(TOP_BUILD)/spine/spine.spef
set report $::env(TOP_BUILD)/cts/timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "worst slack by clock and corner"
puts [format "%-10s %-6s %10s %10s %8s %10s %8s" clock corner "setup ps" "TNS ps" failing "hold ps" failing]
foreach corner {slow fast} {
    foreach clock [get_clocks *] {
        set row [list [get_name $clock] $corner]
        foreach delay {max min} {
            set worst ""
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -to $clock -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst ne ""} {
                set worst [format %.1f $worst]
            }
            if {$delay eq "max"} {
                lappend row $worst [format %.1f $total] $failing
            } else {
                lappend row $worst $failing
            }
        }
        puts [format "%-10s %-6s %10s %10s %8d %10s %8d" {*}$row]
    }
}
report_design_area
