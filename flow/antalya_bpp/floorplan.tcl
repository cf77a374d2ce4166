source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_BUILD)/synth/1_2_yosys.v
link_design antalya_bpp

set block [ord::get_db_block]
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc names {objects} {
    set found {}
    foreach object $objects {
        lappend found [get_full_name $object]
    }
    return $found
}
proc macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

# outline
# partitions stand on a strip along the south edge that holds the port buffers; a pitch of 1.728 um
# keeps every partition's pins on the top's site and track grid. West of the first partition the band
# widens by 50.112 um for the west-end logic, because column 0's buffer registers fill the band west of
# its memory.
set port_master [[ord::get_db] findMaster bpp_port]
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set south_strip 8.64
set band 60.0
set port_pitch [snap [expr {$port_width + 10.0}] 1.728]
set channel [expr {$port_pitch - $port_width}]
set west_end 50.112
set die_width [expr {$west_end + 7 * $port_pitch + $port_width}]
set die_height [snap [expr {$south_strip + $port_height + $band}] 0.27]
puts "floorplan: partition $port_width x $port_height um, channel $channel um"
puts "floorplan: die $die_width x $die_height um"

# the core stops four rows short of the north and south edges, so that no strap runs into a pin
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 1.08 $die_width [expr {$die_height - 1.08}]" \
    -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# partitions, side by side in port order
for {set n 0} {$n < 8} {incr n} {
    place_macro -macro_name u_port$n -location [list [expr {$west_end + $n * $port_pitch}] $south_strip] \
        -orientation R0 -exact
}
set port_top [expr {$south_strip + $port_height}]

# burst buffers
# Each memory turns its pin edge to the partition's buffer pins and stands just beside them, so that the
# column's registers and the hold buffers on the memory inputs sit in the band over those pins. It goes
# on the side where the column has room, clear of the template store. Every memory stands at the top of
# the band: the partition's template, sequence and result pins lie under it, and their nets then leave
# through the 10 um of band below it instead of around it.
set keep_out 2.0
set buffer_low $port_width
set buffer_high 0.0
foreach mterm [$port_master getMTerms] {
    if {![string match buf_* [$mterm getName]]} {
        continue
    }
    set x [microns [expr {([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]]
    set buffer_low [expr {min($buffer_low, $x)}]
    set buffer_high [expr {max($buffer_high, $x)}]
}
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [microns [$sram_master getWidth]]
proc band_top_y {master} {
    set height [microns [$master getHeight]]
    return [expr {floor(($::die_height - 1.08 - $::keep_out - $height) / 0.048) * 0.048}]
}
set sram_y [band_top_y $sram_master]

# template store at the band centre, the two memories facing each other across the sequencer, whose
# logic also has the band above them
set tmpl_master [[ord::get_db] findMaster fakeram7_128x64]
set tmpl_width [microns [$tmpl_master getWidth]]
set tmpl_y [band_top_y $tmpl_master]
set centre [expr {($west_end + $die_width) / 2}]
set tmpl_gap 12.0
set tmpl_memories [macros fakeram7_128x64 u_tmpl_store.*]
set centre_low [snap [expr {$centre - $tmpl_gap / 2 - $tmpl_width}] 0.216]
set centre_high [snap [expr {$centre + $tmpl_gap / 2}] 0.216]
place_macro -macro_name [lindex $tmpl_memories 0] -location [list $centre_low $tmpl_y] -orientation MY -exact
place_macro -macro_name [lindex $tmpl_memories 1] -location [list $centre_high $tmpl_y] -orientation R0 -exact
set centre_high [expr {$centre_high + $tmpl_width}]

for {set n 0} {$n < 8} {incr n} {
    set column [expr {$west_end + $n * $port_pitch}]
    set east [snap [expr {$column + $buffer_high + 2 * $keep_out}] 0.216]
    set west [snap [expr {$column + $buffer_low - 2 * $keep_out - $sram_width}] 0.216]
    set east_fits [expr {$east + $sram_width <= $column + $port_width
                         && ($east + $sram_width + 2 * $keep_out <= $centre_low
                             || $east >= $centre_high + 2 * $keep_out)}]
    set west_fits [expr {$west >= $column
                         && ($west + $sram_width + 2 * $keep_out <= $centre_low
                             || $west >= $centre_high + 2 * $keep_out)}]
    set prefer_east [expr {$buffer_low + $buffer_high < $port_width}]
    if {$east_fits && ($prefer_east || !$west_fits)} {
        set x $east
        set orientation R0
    } elseif {$west_fits} {
        set x $west
        set orientation MY
    } else {
        error "floorplan: no room for the burst buffer of column $n"
    }
    set memory [macros fakeram7_64x256 u_buf$n.*]
    place_macro -macro_name $memory -location [list $x $sram_y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# regions of the band
# the west end holds the clocks and resets, AXI4-Lite, the registers, the arbiter and the stream by the
# clock corner, west of column 0 and between its memory and column 1; the sequencer and the template
# store stay at the centre
proc region {name boxes patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "floorplan: region $name over $boxes um, $count cells"
}
set band_bottom [expr {$port_top + $keep_out}]
set band_top [expr {$die_height - 1.08}]
set first_buffer [[$block findInst [macros fakeram7_64x256 u_buf0.*]] getBBox]
set west_box [list 0 $band_bottom [expr {$west_end - $keep_out}] $band_top]
set beside_box [list [expr {[microns [$first_buffer xMax]] + $keep_out}] $band_bottom \
    [expr {$west_end + $port_pitch - $keep_out}] $band_top]
region west_end [list $west_box $beside_box] \
    {u_clkrst.* u_axil.* u_regs.* u_result_arb.* u_axis_slice.*}
region centre [list [list $centre_low $band_bottom $centre_high $band_top]] \
    {u_tmpl_store.* u_sequencer.*}

# rows, keep-outs and taps
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out
# cut_rows leaves a few rows inside the keep-out above the first partition, where it meets the first
# burst buffer's; rows that still enter a keep-out are removed before the taps go in
set keep_out_dbu [ord::microns_to_dbu $keep_out]
foreach row [$block getRows] {
    set area [$row getBBox]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$area xMin] < [$box xMax] + $keep_out_dbu && [$area xMax] > [$box xMin] - $keep_out_dbu
            && [$area yMin] < [$box yMax] + $keep_out_dbu && [$area yMax] > [$box yMin] - $keep_out_dbu} {
            puts "floorplan: [$row getName] removed from the keep-out of [$inst getName]"
            odb::dbRow_destroy $row
            break
        }
    }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $keep_out -halo_width_y $keep_out

# pins snap to the nearest track of their layer
suppress_message PPL 70

# north pins at the west end, beside the clock corner
set north_pins {}
foreach pattern {clk_core rst_n rst_cfg_n cfg_phase test_mode scan_en scan_in scan_out
                 s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* m_axis_tvalid m_axis_tready
                 m_axis_tlast m_axis_tdata*} {
    set found [names [get_ports $pattern]]
    set bits [lsort -dictionary [lsearch -all -inline -regexp $found {\[}]]
    foreach name [concat [lsearch -all -inline -not -regexp $found {\[}] $bits] {
        if {$name ni $north_pins} {
            lappend north_pins $name
        }
    }
}
set x 2.028
foreach name $north_pins {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.25}]] -pin_size {0.024 0.5} \
        -force_to_die_boundary -placed_status
    set x [expr {$x + 0.192}]
}

# south pins right under the partition pin of the same net, on its layer, and each port reset beside its own
set used {}
for {set n 0} {$n < 8} {incr n} {
    set port [$block findInst u_port$n]
    foreach iterm [$port getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            continue
        }
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$box getTechLayer] getName]
        set width [microns [$box getDX]]
        set x [microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
        foreach bterm [$net getBTerms] {
            if {![regexp "^(clk_port$n|port${n}_.*)\$" [$bterm getName]]} {
                continue
            }
            place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0.25] -pin_size [list $width 0.5] \
                -force_to_die_boundary -placed_status
            lappend used [expr {round(($x - 0.012) / 0.048)}]
        }
    }
}
for {set n 0} {$n < 8} {incr n} {
    set box [[[$block findInst u_port$n] findITerm port_rst_n] getBBox]
    set track [expr {round(([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - 0.012) / 0.048)}]
    for {set step 1} {$step < 100} {incr step} {
        set free 1
        foreach offset {-2 -1 0 1 2} {
            if {[lsearch -exact $used [expr {$track + $step + $offset}]] >= 0} {
                set free 0
            }
        }
        if {$free} {
            set track [expr {$track + $step}]
            break
        }
    }
    lappend used $track
    place_pin -pin_name port${n}_rst_n -layer M5 -location [list [expr {$track * 0.048 + 0.012}] 0.25] \
        -pin_size {0.024 0.5} -force_to_die_boundary -placed_status
}

write_db $::env(TOP_BUILD)/floorplan/2_1_floorplan.odb
