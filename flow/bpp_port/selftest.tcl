source flow/bpp_port/setup.tcl
read_db build/port/place/3_place.odb
set block [ord::get_db_block]
set fault $::env(PORT_FAULT)
puts "fault: $fault"

# the first instance of a master
proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance of $pattern"
}

# a port's pin drawn anew, at its layer's width and 0.5 um long, centred on x y in database units
proc move_pin {name layer x y} {
    set term [[ord::get_db_block] findBTerm $name]
    set pin [lindex [$term getBPins] 0]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    set half [expr {$layer eq "M3" ? 36 : 48}]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
        [expr {$x - $half}] [expr {$y - 1000}] [expr {$x + $half}] [expr {$y + 1000}]
    $pin setPlacementStatus PLACED
}

# a port's pin outline
proc pin_box {name} {
    return [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

switch $fault {
    unmatched_constraint {
        read_constraints flow/bpp_port/selftest/unmatched.sdc
    }
    unconstrained_endpoint {
        read_constraints flow/bpp_port/selftest/unconstrained.sdc
        check_constrained
    }
    illegal_placement {
        set inst [first_inst SDFH*]
        set other [first_inst BUFx2*]
        $inst setLocation {*}[$other getLocation]
        check_placement -verbose
    }
    open_supply {
        [[first_inst SDFH*] findITerm VDD] disconnect
        check_supplies
    }
    utilization {
        set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
        set core [$block getCoreArea]
        for {set i 0} {$i < 1000} {incr i} {
            set inst [odb::dbInst_create $block $decap extra_$i]
            $inst setLocation [$core xMin] [$core yMin]
            $inst setPlacementStatus PLACED
        }
    }
    pin_side {
        set box [pin_box {sample_data[5]}]
        move_pin {sample_data[5]} M3 [$box xCenter] [expr {[[$block getDieArea] yMax] - 1000}]
    }
    pin_order {
        set box [pin_box {sample_data[10]}]
        set other [pin_box {sample_data[12]}]
        move_pin {sample_data[10]} M3 [$other xCenter] [$box yCenter]
        move_pin {sample_data[12]} M3 [$box xCenter] [$box yCenter]
    }
    pin_layer {
        set box [pin_box {tmpl_data[3]}]
        move_pin {tmpl_data[3]} M6 [$box xCenter] [$box yCenter]
    }
    routing_layer {
        $block setMaxRoutingLayer 7
    }
    chain {
        set region [$block findRegion capture]
        set flop [lindex [[lindex [$region getGroups] 0] getInsts] 0]
        set term [$block findBTerm {scan_in[0]}]
        set scan_input [$term getNet]
        if {$scan_input eq "NULL"} {
            set scan_input [odb::dbNet_create $block scan_in_0]
            $term connect $scan_input
        }
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $scan_input
    }
    keepout {
        set region [$block findRegion capture]
        set flop [lindex [[lindex [$region getGroups] 0] getInsts] 0]
        set core [$block getCoreArea]
        $flop setLocation [$core xCenter] [$core yCenter]
    }
    default {
        error "unknown fault $fault"
    }
}

file mkdir build/port/selftest
write_db build/port/selftest/$fault.odb
