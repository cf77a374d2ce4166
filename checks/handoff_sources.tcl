source [file dirname [info script]]/figure.tcl

lassign $argv config report folder
set level [file rootname [file tail $config]]

proc slurp {path} {
    set file [open [need $path]]
    set text [read $file]
    close $file
    return $text
}

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# database and GDS that the configuration signs off, with the names of its [vars] table put in
set text [slurp $config]
set names {}
if {[regexp {\n\[vars\]\n(.*?)(\n\[|$)} $text -> vars]} {
    foreach {- key value} [regexp -all -inline -line {^(\w+) = "([^"]*)"$} $vars] {
        lappend names "\$$key" $value
    }
}
if {![regexp {\n\[files\]\n(.*?)(\n\[|$)} $text -> files]} {
    puts "FAIL $config has no \[files\] table"
    exit 1
}
set sources {}
foreach key {odb gds} {
    if {![regexp "\n?$key = \"(\[^\"\]+)\"" $files -> path]} {
        puts "FAIL $config names no $key under \[files\]"
        exit 1
    }
    lappend sources [string map $names $path]
}

# what the whole run read, with its verdict for the log
set run [slurp $report]
if {![regexp {"inputs": \{([^\}]*)\}} $run -> inputs]} {
    puts "FAIL $report lists no inputs"
    exit 1
}
set judged [dict create]
foreach {- path sum} [regexp -all -inline {"([^"]+)": "([0-9a-f]{64})"} $inputs] {
    dict set judged $path $sum
}
regexp {"verdict": "([A-Z]+)"} $run -> verdict
puts "$level: whole run $report ends $verdict"

# the manifest that the hand-off wrote beside its views
set recorded [dict create]
foreach line [split [string trim [slurp $folder/manifest.sha256]] "\n"] {
    lassign $line sum path
    dict set recorded $path $sum
}

set stale 0
foreach path $sources {
    if {![dict exists $judged $path]} {
        puts "FAIL the whole run did not read $path"
        incr stale
        continue
    }
    set signed [dict get $judged $path]
    if {![dict exists $recorded $path]} {
        puts "FAIL the manifest names no $path"
        incr stale
    } elseif {[dict get $recorded $path] ne $signed} {
        puts "FAIL the views come from a $path other than the one that the whole run judged"
        incr stale
    }
    if {[sha256 [need $path]] ne $signed} {
        puts "FAIL $path has changed since the whole run"
        incr stale
    }
}

# every view as the manifest recorded it, and nothing else in the folder
set views {}
dict for {path sum} $recorded {
    if {$path in $sources} continue
    set view $folder/[file tail $path]
    lappend views [file tail $path]
    if {![file isfile $view]} {
        puts "FAIL $view is missing"
        incr stale
    } elseif {[sha256 $view] ne $sum} {
        puts "FAIL $view differs from the view that the manifest recorded"
        incr stale
    }
}
foreach view [glob -nocomplain -tails -directory $folder *] {
    if {$view ne "manifest.sha256" && $view ni $views} {
        puts "FAIL $folder/$view is not in the manifest"
        incr stale
    }
}
if {![llength $views]} {
    puts "FAIL the manifest records no views"
    incr stale
}

puts "$level: [llength $views] views from [join $sources {, }]"
figure handoff_${level}_stale_files $stale [expr {$stale == 0}]
finish
