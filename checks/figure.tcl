set failed 0

# one parseable line per figure: FIGURE name value PASS|FAIL
proc figure {name value pass} {
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} {
        set ::failed 1
    }
    puts [format "FIGURE %s %.2f %s" $name $value $verdict]
}

proc finish {} {
    exit [expr {$::failed ? 1 : 0}]
}

# a missing or empty input stops the check
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL missing input $path"
        exit 1
    }
    return $path
}
