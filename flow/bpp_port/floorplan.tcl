source flow/bpp_port/setup.tcl
read_db build/port/scan/2_1_scan.odb
read_constraints flow/bpp_port/func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers go, and every port gets a buffer of its own
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]

# cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# Taps and placement repair add about 2% to this area (4,380 to 4,461 um2 on the first
# placement at 16 lanes), so the core is sized for 58% after placement.
set core_area [expr {1.018 * $cell_area / 0.58}]

# Outline. The width keeps the top's strip eight times as wide as tall: eight partitions and seven
# 12 um channels wide, a partition and the 60 um band above it tall. With margins mx and my around
# the core, 8 (w + 2 mx) + 84 = 8 (A / w + 2 my + 60), which is w^2 + (2 mx - 2 my - 49.5) w - A = 0.
set margin_x 0.54
set margin_y 1.08
set b [expr {2 * $margin_x - 2 * $margin_y - 49.5}]
set core_width [expr {(-$b + sqrt($b * $b + 4 * $core_area)) / 2}]
set core_width [expr {round($core_width / 0.216) * 0.216}]
set core_height [expr {round($core_area / $core_width / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# taps
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ports by name, each bus in bit order
proc bits {names} {
    set found {}
    foreach name $names {
        set bus {}
        foreach term [[ord::get_db_block] getBTerms] {
            set port [$term getName]
            if {$port eq $name || [regexp {^(.+)\[\d+\]$} $port -> base] && $base eq $name} {
                lappend bus $port
            }
        }
        if {![llength $bus]} {
            error "no port $name"
        }
        lappend found {*}[lsort -dictionary $bus]
    }
    return $found
}

# pins snap to the nearest track of their layer
suppress_message PPL 70

# one row of pins between start and end along an edge, in the order given,
# alternating between M3 and M5 so that neighbours never share a track
proc place_pin_row {names edge start end} {
    set y [expr {$edge eq "north" ? $::die_height - 0.25 : 0.25}]
    set step [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "M5" : "M3"}]
        set width [expr {$layer eq "M5" ? 0.024 : 0.018}]
        set x [expr {$start + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.5] \
            -force_to_die_boundary
        incr index
    }
}

# South: the sample row in bit order, with its forwarded clock at the middle of the bus so that
# the capture registers' clock delays stay within the capture band.
set south_pins [concat {scan_in[1] port_rst_n} [lrange [bits sample_data] 0 127] clk_port \
    [lrange [bits sample_data] 128 255] sample_window {scan_out[1]}]
place_pin_row $south_pins south $margin_x [expr {$die_width - $margin_x}]

# North: broadcast at the middle, burst buffer to the west, results, counters and control to the east.
set broadcast_pins [bits {tmpl_data seq_start seq_end seq_valid seq_first seq_last seq_group seq_offset seq_symbol}]
set buffer_pins [bits {buf_rdata buf_wdata buf_addr buf_we buf_ce}]
set control_pins [bits {res_valid res_ready res_data stat_windows stat_short stat_full stat_overflow stat_queue
    cfg_clear clk_core core_rst test_mode scan_en}]
lappend control_pins {scan_in[0]} {scan_out[0]}
set broadcast_width [expr {[llength $broadcast_pins] * 0.096}]
set broadcast_start [expr {($die_width - $broadcast_width) / 2}]
set broadcast_end [expr {$broadcast_start + $broadcast_width}]
place_pin_row $buffer_pins north $margin_x [expr {$broadcast_start - 1}]
place_pin_row $broadcast_pins north $broadcast_start $broadcast_end
place_pin_row $control_pins north [expr {$broadcast_end + 1}] [expr {$die_width - $margin_x}]

# every port has its pin
set placed 0
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            incr placed
        }
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}

file mkdir build/port/floorplan
write_db build/port/floorplan/2_2_floorplan.odb
