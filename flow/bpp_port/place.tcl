source flow/bpp_port/setup.tcl
read_db build/port/pdn/2_3_pdn.odb
read_constraints flow/bpp_port/func.sdc
set_dont_use $dont_use
source $kit/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the partition routes on M2 to M5, clocks on M4 and M5
set_routing_layers -signal M2-M5 -clock M4-M5

# placement
global_placement -timing_driven -routability_driven -density 0.70
estimate_parasitics -placement
repair_design

# The FIFO's read pointer selects one of eight entries for all 257 bits, and the buffer chain that
# repair_design gives its select bits costs 660 ps. Setup repair rebuilds that tree.
repair_timing -setup

# The capture registers are legalized into a band along the south pins, so that the
# pin-to-register delays of the 257 sample bits stay within the capture band. Global placement
# does not see the band, since its region mode diverged here.
set capture_paths [find_timing_paths -from [get_ports {sample_data[*] sample_window}] -group_path_count 1000]
set capture_registers [lsort -unique [lmap path $capture_paths {[$path pin] instance}]]
set region [odb::dbRegion_create $block capture]
set core [$block getCoreArea]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round(8 * 0.27 * $dbu)}]
set group [odb::dbGroup_create $region capture]
foreach register $capture_registers {
    $group addInst [sta::sta_to_db_inst $register]
}
puts "capture band: [llength $capture_registers] registers"

detailed_placement
optimize_mirroring
global_connect

# checks
check_placement -verbose
check_supplies
check_constrained

file mkdir build/port/place
write_db build/port/place/3_place.odb
write_def build/port/place/3_place.def

# timing at the slow corner, parasitics from placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {clk_core clk_port} {
    set worst [[lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
    set failing [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [$path slack]}]
    }
    puts [format "%s: worst setup slack %.1f ps, total %.1f ps over %d failing endpoints" \
        $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $failing]]
    report_checks -path_delay max -path_group $clock -fields {fanout cap slew} -digits 1
}
report_checks -path_delay max -path_group {path delay} -digits 1
