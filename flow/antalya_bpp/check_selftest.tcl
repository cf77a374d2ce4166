read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# A copy of the placed top with four faults that check_floorplan.tcl must each report: a partition moved
# 20 um east, so that one channel widens past 12 um and the next closes; a burst buffer turned on its
# side; a template memory moved down into the partitions' row; a sample pin moved to the north edge.
set port [$block findInst u_port3]
lassign [$port getLocation] x y
$port setPlacementStatus PLACED
$port setLocation [expr {$x + [ord::microns_to_dbu 20]}] $y

set buffer [$block findInst u_buf5.u_macro]
$buffer setPlacementStatus PLACED
$buffer setOrient R90

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [ord::microns_to_dbu 20]
        break
    }
}

set die [$block getDieArea]
place_pin -pin_name {port2_data[0]} -layer M5 -pin_size {0.024 0.5} -force_to_die_boundary \
    -location [list 300 [expr {[ord::dbu_to_microns [$die yMax]] - 0.25}]]

write_db $::env(TOP_BUILD)/check/misplaced.odb
