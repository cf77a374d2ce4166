source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# one corner per session, as sign-off times them
set corner $::env(SDC_CORNER)
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(SDC_DATABASE)
read_spef $::env(SDC_SPEF)

# mode constraints on the built tree, read after the parasitics as in sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
set output $::env(SDC_OUTPUT)
set reference $::env(SDC_LOGS)/[file rootname [file tail $output]]_reference.sdc
write_sdc -no_timestamp -digits 3 $reference

set source [open $reference]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source

# write_sdc keeps each budget's register, the one nearest the mean clock arrival, as a reference pin.
# The budget is moved by that register's arrival (late for -max, early for -min), less a generated
# clock's arrival at its source, which the ports count already, so that the numbers time as the pin does.
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set offsets [dict create]
set written [list "# port budgets at the $corner corner, from the clock arrival at each budget's reference register"]
foreach line $lines {
    if {[regexp $pattern $line -> direction delay clock options name rest]} {
        if {![regexp {^-(min|max) -add_delay $} $options -> side]} {
            error "$reference has a delay that is not one of -min or -max on a rising edge: $line"
        }
        if {![dict exists $offsets "$clock $side $name"]} {
            set arrival [get_property [get_pins $name] arrival_${side}_rise]
            set source_arrival 0.0
            if {[get_property [get_clocks $clock] is_generated]} {
                set source_arrival [get_property [lindex [get_property [get_clocks $clock] sources] 0] arrival_${side}_rise]
            }
            dict set offsets "$clock $side $name" [list $arrival $source_arrival]
        }
        lassign [dict get $offsets "$clock $side $name"] arrival source_arrival
        set offset [expr {$arrival - $source_arrival}]
        set delay [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]
        set line [format "set_%s_delay %.3f -clock \[get_clocks {%s}\] %s%s" $direction $delay $clock $options $rest]
    }
    if {[string match "*-reference_pin*" $line]} {
        error "a reference pin is left in $output: $line"
    }
    lappend written $line
}
set sdc [open $output w]
puts $sdc [join $written "\n"]
close $sdc
puts "[file tail $output]: [llength $lines] lines"
dict for {key times} $offsets {
    lassign $key clock side name
    lassign $times arrival source_arrival
    set text [format "%s: %s %s arrival %.1f ps at %s" [file tail $output] $clock $side $arrival $name]
    if {[get_property [get_clocks $clock] is_generated]} {
        append text [format ", less %.1f ps at the clock's source" $source_arrival]
    }
    puts $text
}
