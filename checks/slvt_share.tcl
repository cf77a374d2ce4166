source [file dirname [info script]]/figure.tcl

# Instances with a function count, SLVT when the master carries the kit's _SL suffix. Filler,
# decap and tap cells have no signal pin and are left out, and so are the partitions at the top,
# whose cells count at their own level.
proc count {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "bpp_port"} continue
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

set port_database [odb::dbDatabase_create]
odb::read_db $port_database [need $::env(CHECK_PORT_DATABASE)]
lassign [count [[$port_database getChip] getBlock]] port_cells port_slvt
read_db [need $::env(CHECK_TOP_DATABASE)]
lassign [count [ord::get_db_block]] top_cells top_slvt
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bpp_port"} {
        incr copies
    }
}
if {$copies != 8 || !$port_cells || !$top_cells} {
    puts "FAIL $copies partitions, $port_cells partition cells, $top_cells top cells"
    exit 1
}

set design_cells [expr {$copies * $port_cells + $top_cells}]
set design_slvt [expr {$copies * $port_slvt + $top_slvt}]
foreach {level cells slvt} [list bpp_port $port_cells $port_slvt antalya_bpp $top_cells $top_slvt \
    design $design_cells $design_slvt] {
    set share [expr {100.0 * $slvt / $cells}]
    puts "$level: $slvt SLVT of $cells instances"
    figure slvt_share_${level}_pct $share [expr {$share <= 25}]
}

finish
