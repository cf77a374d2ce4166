# Copies the routed spine of a scratch database onto the same nets of the open block as special wiring.
# The detailed router rips up and moves ordinary wires, FIXED ones too, but routes around special wiring.

set spine_db [odb::dbDatabase_create]
odb::read_db $spine_db $::env(SPINE_ROUTED)
set spine_block [[$spine_db getChip] getBlock]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set spliced 0
set shapes 0
foreach source [$spine_block getNets] {
    if {[$source isSpecial] || [$source getWire] eq "NULL"} {
        continue
    }
    set net [$block findNet [$source getName]]
    if {$net eq "NULL"} {
        error "spine: [$source getName] is not in the block"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$source getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "spine: [$source getName] has a generated via, [[$shape getVia] getName]"
                }
                set via [$tech findVia [$via getName]]
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                set layer [$tech findLayer [[$shape getTechLayer] getName]]
                odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    $net setSpecial
    $net setWireOrdered 0
    incr spliced
}
odb::dbDatabase_destroy $spine_db
puts "spine: $spliced nets spliced as special wiring, $shapes shapes"

# keep-out beside the drops
# The router keeps corner spacing and end-of-line rules against ordinary wires only, and sign-off found
# signal wires beside the spine's drops on M2 to M4 that broke them. Every spine shape on those layers gets
# an obstruction one pitch wider on each side, which spine_read.tcl removes after the route.
set keepout_layers {M2 M3 M4}
set keepouts 0
foreach net [$block getNets] {
    if {![$net isSpecial] || ![regexp {^(clk_core|clock_trunk_.*|clk_core_port_[0-9]+)$} [$net getName]]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rects {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                set x [expr {[$box xMin] - [[$via getBBox] xMin]}]
                set y [expr {[$box yMin] - [[$via getBBox] yMin]}]
                foreach cut [$via getBoxes] {
                    lappend rects [list [$cut getTechLayer] [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
                        [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
                }
            } else {
                lappend rects [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach rect $rects {
                lassign $rect layer x1 y1 x2 y2
                if {[lsearch -exact $keepout_layers [$layer getName]] < 0} {
                    continue
                }
                set margin [$layer getPitch]
                odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                    [expr {$x2 + $margin}] [expr {$y2 + $margin}]
                incr keepouts
            }
        }
    }
}
puts "spine: $keepouts keep-out obstructions on [join $keepout_layers {, }]"
