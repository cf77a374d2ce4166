# reads SHIFT_ODB and the chain lists in SHIFT_CHAINS, writes SHIFT_OUT/netlist.v and SHIFT_OUT/expect.args
read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]

# every scan flop of the level
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set plain [string map {\\ ""} [$inst getName]]
        dict set scan_flops $plain 0
        set scan_inst($plain) $inst
    }
}

# A chain list has one line per flop in shift order, with the parity of the inversions from scan_in to
# its scan input. The partition's lists name the chain first and end each chain with a scan_out line;
# the top's list holds one chain and gives the flop's clock.
set lengths {}
set parities {}
set faults 0
foreach path [split $::env(SHIFT_CHAINS)] {
    set file [open $path]
    set chain_length [dict create]
    set chain_parity [dict create]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [llength $line] < 3} continue
        if {[string is integer [lindex $line 1]]} {
            lassign $line chain position name parity
        } else {
            lassign $line position name clock parity
            set chain 0
        }
        set raw_name($chain,$position) $name
        set name [string map {\\ ""} $name]
        if {[string match "scan_out*" $name]} {
            dict set chain_length $chain $position
            dict set chain_parity $chain $parity
            continue
        }
        if {![dict exists $scan_flops $name]} {
            if {$faults < 10} {
                puts "scan_expect: $name of chain $chain is not a scan flop of the netlist"
            }
            incr faults
            continue
        }
        dict incr scan_flops $name
        dict set chain_length $chain [expr {$position + 1}]
        dict set chain_parity $chain [expr {1 - $parity}]
    }
    close $file
    foreach chain [lsort -integer [dict keys $chain_length]] {
        lappend lengths [dict get $chain_length $chain]
        lappend parities [dict get $chain_parity $chain]
    }
}

# full scan: each scan flop stands in exactly one chain
dict for {name count} $scan_flops {
    if {$count != 1} {
        if {$faults < 10} {
            puts "scan_expect: scan flop $name stands in $count chains"
        }
        incr faults
    }
}
puts "scan_expect: [dict size $scan_flops] scan flops, chains of [join $lengths {, }] flops, scan_out parities [join $parities {, }], $faults faults"

# a broken link for the self-test: the scan input of the flop at one position of chain 0 left open
if {[info exists ::env(SHIFT_BREAK)]} {
    set name [string map {\\ ""} $raw_name(0,$::env(SHIFT_BREAK))]
    [$scan_inst($name) findITerm SI] disconnect
    puts "scan_expect: scan input of $name, position $::env(SHIFT_BREAK) of chain 0, left open"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SHIFT_OUT)/netlist.v
set args [open $::env(SHIFT_OUT)/expect.args w]
set index 0
foreach length $lengths parity $parities {
    puts $args "+length$index=$length +parity$index=$parity"
    incr index
}
close $args
if {$faults > 0} {
    exit 1
}
