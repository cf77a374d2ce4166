# the scan inputs and scan output that a net reaches through buffers and inverters, each with its parity
proc scan_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $parity]
        } elseif {[string match INV* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        }
    }
    foreach term [$net getBTerms] {
        if {[string match {scan_out*} [$term getName]]} {
            lappend found [list port [$term getName] $parity]
        }
    }
    return $found
}

# Each chain traced from its scan_in port, one line per flop in shift order. The parity is the number
# of inversions, modulo 2, between scan_in and the flop's SI, so a flop holds the bit shifted in
# XOR its parity. SDFH has only QN, so each flop adds one inversion. The last line is scan_out.
proc write_scan_chains {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    puts $out "# chain position instance parity"
    foreach chain {0 1} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set parity 0
        set position 0
        while {1} {
            set loads [scan_loads $net $parity]
            if {[llength $loads] != 1} {
                close $out
                error "chain $chain: [$net getName] reaches [llength $loads] scan inputs or outputs after $position flops"
            }
            lassign [lindex $loads 0] kind object parity
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    close $out
                    error "chain $chain leaves through $object"
                }
                puts $out "$chain $position $object $parity"
                break
            }
            puts $out "$chain $position [$object getName] $parity"
            set net [[$object findITerm QN] getNet]
            set parity [expr {1 - $parity}]
            incr position
        }
        puts "scan chain $chain: $position flops, scan_out parity $parity"
    }
    close $out
}
