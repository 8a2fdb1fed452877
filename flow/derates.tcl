# Long-life derates for timing views

# Record the derates that constraints/long_life.tcl sets for a corner, as a dict keyed by
# early or late, cell or net, and clock or data. The script runs in an interpreter of its own with
# set_timing_derate standing in as a recorder, so no timer is needed and the session's own
# derates stay untouched.
proc long_life_factors {corner} {
    set recorder [interp create]
    $recorder eval [list set ::SIGNOFF_ROLE $corner]
    $recorder eval {
        set factors {}
        foreach side {early late} { foreach kind {cell net} { foreach path {clock data} {
            dict set factors $side,$kind,$path 1.0
        } } }
        proc set_timing_derate {args} {
            global factors
            set side ""
            set kinds {cell net}
            set paths {clock data}
            set values {}
            foreach word $args {
                switch -- $word {
                    -early - -late { set side [string range $word 1 end] }
                    -cell_delay    { set kinds cell }
                    -net_delay     { set kinds net }
                    -clock         { set paths clock }
                    -data          { set paths data }
                    default {
                        if {![string is double -strict $word]} {
                            error "set_timing_derate $args: '$word' cannot be carried by a derated copy"
                        }
                        lappend values $word
                    }
                }
            }
            if {$side eq "" || [llength $values] != 1} { error "set_timing_derate $args: not understood" }
            foreach kind $kinds { foreach path $paths { dict set factors $side,$kind,$path [lindex $values 0] } }
        }
    }
    $recorder eval {source constraints/long_life.tcl}
    set factors [$recorder eval {set factors}]
    interp delete $recorder
    return $factors
}

# Write a copy of a Liberty file with every cell_rise and cell_fall table scaled by factor, and
# the library renamed with a suffix. Transition and constraint tables stay as they are, since a
# timer's cell derate changes neither the slews nor the checks.
proc write_derated {source target factor suffix} {
    set file [open $source]
    set text [read $file]
    close $file
    set number {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
    set copy ""
    set from 0
    set tables 0
    while {[regexp -indices -start $from {\m(cell_rise|cell_fall)\s*\(\s*\w*\s*\)\s*\{} $text opening]} {
        set open [lindex $opening 1]
        set close [string first "\}" $text $open]
        set body [string range $text $open+1 $close-1]
        if {![regexp -indices {values\s*\(([^\)]*)\)} $body -> inner]} {
            error "$source: no values in the table at character $open"
        }
        lassign $inner first last
        set scaled ""
        set at $first
        foreach match [regexp -all -inline -indices -start $first $number [string range $body 0 $last]] {
            lassign $match start end
            append scaled [string range $body $at $start-1] [format %.6g [expr {[string range $body $start $end] * $factor}]]
            set at [expr {$end + 1}]
        }
        append scaled [string range $body $at $last]
        append copy [string range $text $from $open] [string replace $body $first $last $scaled]
        set from $close
        incr tables
    }
    append copy [string range $text $from end]
    if {![regsub {\mlibrary\s*\(\s*(\w+)\s*\)} $copy "library (\\1$suffix)" copy]} { error "$source: no library name" }
    if {!$tables} { error "$source: no cell_rise or cell_fall table" }
    file mkdir [file dirname $target]
    set file [open $target w]
    puts -nonewline $file $copy
    close $file
    return $tables
}
