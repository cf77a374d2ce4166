set kit $::env(FLOW_HOME)/platforms/asap7
set vt_tags [string map {VT ""} $::env(PORT_VT)]

# The kit's Liberty has timing groups on output pins, which OpenSTA ignores with a warning each.
suppress_message STA 1212

# Liberty by corner, the slow one unless the stage names its corners before sourcing this file
if {![info exists corners]} {
    set corners slow
}
set corner_libraries {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
    set suffix [dict get $corner_libraries $corner]
    foreach tag $vt_tags {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${suffix}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${suffix}_nldm_220123.lib
    }
}

# cells that repair never picks: the kit's weakest drives, scan flops and clock gates, which
# are placed on purpose, and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# a constraint that matches nothing stops the stage
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [lsearch -all -inline [split $messages "\n"] {*WARNING STA-*}]
    if {[llength $warnings]} {
        error "$sdc does not match the design:\n[join $warnings "\n"]"
    }
}

# every endpoint timed, every register clocked, no loop left to the timer
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "the constraints leave paths untimed:\n$messages"
    }
}

# every supply pin on its net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not on a supply net: [lrange $open 0 9]"
    }
}
