set fault $::env(SELFTEST_FAULT)
read_db $::env(SELFTEST_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]

# the cell that sample_data[0] drives first: its port buffer, or else its capture register
proc first_cell {block} {
    foreach iterm [[[$block findBTerm {sample_data[0]}] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    error "sample_data\[0\] drives no cell"
}

switch $fault {
    slvt {
        # every second cell with an SLVT twin is swapped for it, about half of the partition
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set swapped 0
        set n 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regsub {_(L|R)$} $name _SL twin]} continue
            set master [[ord::get_db] findMaster $twin]
            if {$master eq "NULL" || [incr n] % 2} continue
            $inst swapMaster $master
            incr swapped
        }
        puts "swapped $swapped cells to SLVT"
    }
    utilization {
        # 1,000 extra buffers stacked at the core's origin, about 1.5 points of the core
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
        for {set n 0} {$n < 1000} {incr n} {
            set inst [odb::dbInst_create $block $master selftest_buffer_$n]
            $inst setLocation [$core xMin] [$core yMin]
            $inst setPlacementStatus PLACED
        }
    }
    channel {
        # u_port7 moved 20 um east, so its channel to u_port6 is 20 um wider
        set port [$block findInst u_port7]
        lassign [$port getLocation] x y
        $port setPlacementStatus PLACED
        $port setLocation [expr {$x + [ord::microns_to_dbu 20]}] $y
    }
    capture {
        # The first cell on sample_data[0], at the west end of the south edge, is moved to the
        # north-east corner. Its data then travels there and back while its clock is unchanged.
        set cell [first_cell $block]
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {[$core xMax] - [ord::microns_to_dbu 2]}] [expr {[$core yMax] - [ord::microns_to_dbu 2]}]
        puts "moved [$cell getName] ([[$cell getMaster] getName]) to the north-east corner"
    }
}

write_db $::env(SELFTEST_OUTPUT)
