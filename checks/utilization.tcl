source [file dirname [info script]]/figure.tcl

# partition: placed cells over the core, filler and decap cells aside
set port_database [odb::dbDatabase_create]
odb::read_db $port_database [need $::env(CHECK_PORT_DATABASE)]
set port [[$port_database getChip] getBlock]
set core [$port getCoreArea]
set placed 0.0
set cells 0
foreach inst [$port getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        puts "FAIL [$inst getName] is not placed"
        exit 1
    }
    set placed [expr {$placed + double([$master getWidth]) * [$master getHeight]}]
    incr cells
}
set utilization [expr {100 * $placed / ([$core dx] * double([$core dy]))}]
puts [format "bpp_port: %d cells, %.1f um2 placed on a core of %.2f x %.2f um" $cells \
    [expr {$placed / [$port getDbUnitsPerMicron] ** 2}] \
    [expr {[$core dx] / double([$port getDbUnitsPerMicron])}] [expr {[$core dy] / double([$port getDbUnitsPerMicron])}]]
figure utilization_bpp_port_pct $utilization [expr {abs($utilization - 58) <= 1}]

# channels between neighbouring partitions at the top
read_db [need $::env(CHECK_TOP_DATABASE)]
set top [ord::get_db_block]
set columns {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "bpp_port"} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
}
if {[llength $columns] != 8} {
    puts "FAIL the top holds [llength $columns] partitions, not 8"
    exit 1
}
set columns [lsort -integer -index 0 $columns]
for {set n 1} {$n < 8} {incr n} {
    lassign [lindex $columns $n-1] west_min west_max west
    lassign [lindex $columns $n] east_min east_max east
    set channel [ord::dbu_to_microns [expr {$east_min - $west_max}]]
    figure channel_${west}_${east}_um $channel [expr {$channel >= 0 && $channel <= 12}]
}

finish
