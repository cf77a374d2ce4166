# Arrival at a pin in ps, the latest (max) or earliest (min) over both transitions. With a clock
# named, only its rising source edge reaching the pin as a rise counts, which is the active edge of
# every register in the design.
proc arrival {pin side {clock ""}} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {$clock ne ""} {
                if {$edge ne "rise" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name]
                    || $name ne $clock} continue
            }
            lappend times [$path arrival]
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}
