lassign $argv change input output
set file [open $input]
set text [read $file]
close $file

switch $change {
    clock {
        # Every buffer of the partition's clk_core tree, named after the clock by the tree builder,
        # becomes the slowest hold buffer of the same Vt. The core registers of all eight copies then
        # arrive late and unevenly against the top's own sinks.
        set count [regsub -all {(\n\s*)BUF\w+_ASAP7_75t_(L|R|SL)(\s+\\?\S*clk_core\S*\s+\()} $text \
            {\1HB4xp67_ASAP7_75t_\2\3} text]
        if {!$count} {
            error "no buffer of the clk_core tree in $input"
        }
        puts "$count buffers of the clk_core tree replaced by HB4xp67"
    }
    ideal {
        # Every resistance and capacitance becomes zero, so that the clock reaches its sinks through
        # the cells alone. The routed top's detoured trunk misses every clock figure by far, and with
        # ideal wires all three pass at FF (at SS the skew still misses by about 10 ps), so this is the
        # clean input of the clock self-test.
        set count [regsub -all -line {^(\d+ \S+ (?:\S+ )?)\S+[ \t]*$} $text {\10} text]
        regsub -all -line {^(\*D_NET \S+ )\S+$} $text {\10} text
        puts "$count resistances and capacitances set to zero"
    }
    load {
        # The net into the D pin of the register that takes core_rst carries a thousand times its
        # capacitance, so that its path misses setup by far.
        # A SPEF with a name map names the register by its index.
        set names {core_reset\S*}
        foreach {- index} [regexp -all -inline -line {^(\*\d+) core_reset\S*$} $text] {
            lappend names [string map {* \\*} $index]
        }
        set register "^\\*I ([join $names |]):D "
        set found 0
        set lines {}
        set scale 1
        foreach line [split $text "\n"] {
            if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
                set block [list $line]
                set scale 1
                continue
            }
            if {[info exists block]} {
                lappend block $line
                if {[regexp $register $line]} {
                    set scale 1000
                }
                if {$line eq "*END"} {
                    if {$scale > 1} {
                        incr found
                        set section ""
                        set block [lmap entry $block {
                            if {[regexp {^(\*D_NET \S+ )(\S+)$} $entry -> head value]} {
                                set entry $head[expr {$value * $scale}]
                            } elseif {[regexp {^(\d+ \S+ )(\S+)$} $entry -> head value] && $section eq "cap"} {
                                set entry $head[expr {$value * $scale}]
                            }
                            if {[string match {\*CAP*} $entry]} {
                                set section cap
                            } elseif {[string match {\*RES*} $entry]} {
                                set section res
                            }
                            set entry
                        }]
                    }
                    lappend lines {*}$block
                    unset block
                }
                continue
            }
            lappend lines $line
        }
        if {!$found} {
            error "no net into core_reset in $input"
        }
        set text [join $lines "\n"]
    }
}

set file [open $output w]
puts -nonewline $file $text
close $file
