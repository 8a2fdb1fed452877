# Liberty model against the timer

source checks/views.tcl
set_thread_count 2

set model $::env(CHECK_MODEL)
set parasitics $::env(CHECK_SPEF)
set limit_pct 2.0
foreach path [list $model $parasitics] {
    if {![file exists $path] || [file size $path] == 0} { error "no file at $path" }
}
puts "model: $model against $layout, corner $corner"

# Ports spread over the interfaces, inputs then outputs
set inputs {
    fr_rx_valid[0] fr_rx_last[3] fr_rx_data[17] fr_rx_data[100] fr_tx_ready[2]
    fab_rd_en fab_rd_addr[0] fab_rd_addr[8] fab_swap_ack
    ring_in_valid ring_in_data[5]
}
set outputs {
    fr_rx_ready[1] fr_tx_valid[0] fr_tx_last[2] fr_tx_data[3] fr_tx_data[96]
    fab_rd_valid fab_rd_data[0] fab_rd_data[127] fab_swap_req
    ring_out_valid ring_out_data[7]
}

# The variables and index values of a table, its own indexes before its template's
proc table_axes {body template} {
    set axes {}
    foreach number {1 2 3} {
        set variable ""
        set values {}
        if {$template ne ""} {
            if {[dict exists $template $number]} { lassign [dict get $template $number] variable values }
        }
        regexp "variable_$number\\s*:\\s*(\\w+)" $body -> variable
        if {[regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> list]} {
            set values [split [string map {" " ""} $list] ,]
        }
        if {$variable ne "" || [llength $values]} { dict set axes $number [list $variable $values] }
    }
    return $axes
}

# The text between the brace that opens at index start and the one that closes it
proc block_at {text start} {
    set depth 0
    set length [string length $text]
    for {set at $start} {$at < $length} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [string range $text $start+1 $at-1] } }
        }
    }
    error "unbalanced braces in $::model"
}

# Every timing group of a pin as a list of dicts: related pin, type, early, tables
proc pin_timing {name} {
    set at [string first "pin(\"$name\")" $::text]
    if {$at < 0} { error "the model has no pin $name" }
    set body [block_at $::text [string first "\{" $::text $at]]
    set groups {}
    set from 0
    while {[set at [string first "timing()" $body $from]] >= 0} {
        set open [string first "\{" $body $at]
        set group [block_at $body $open]
        set from [expr {$open + [string length $group] + 2}]
        set related ""
        set type ""
        regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $group -> related
        regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type
        set tables {}
        foreach {whole kind template inner} [regexp -all -inline \
                {(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $group] {
            if {![regexp {values\s*\(([^\)]*)\)} $inner -> rows]} { error "no values in $kind of $name" }
            set rows [lmap row [regexp -all -inline {"[^"]*"} $rows] { split [string map {\" "" " " ""} $row] , }]
            set base [expr {[dict exists $::templates $template] ? [dict get $::templates $template] : {}}]
            dict set tables $kind [list [table_axes $inner $base] $rows]
        }
        lappend groups [dict create related $related type $type early [regexp {sdf_cond} $group] tables $tables]
    }
    return $groups
}

# Read the model's text and the axes of every table template
set file [open $model]
set text [read $file]
close $file
set templates {}
foreach {whole name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    dict set templates $name [table_axes $body {}]
}

# Linear interpolation along one axis, extended beyond its ends
proc interpolate {axis values x} {
    set count [llength $axis]
    if {$count == 1} { return [lindex $values 0] }
    set low 0
    while {$low < $count - 2 && $x > [lindex $axis $low+1]} { incr low }
    set x0 [lindex $axis $low]
    set x1 [lindex $axis $low+1]
    set y0 [lindex $values $low]
    set y1 [lindex $values $low+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# A table's value at the named variables, each axis looked up by its variable
proc table_value {table point} {
    lassign $table axes rows
    foreach number {1 2} {
        if {[dict exists $axes $number]} {
            lassign [dict get $axes $number] variable index
            if {![dict exists $point $variable]} { error "no value given for $variable" }
            set axis($number) $index
            set at($number) [dict get $point $variable]
        }
    }
    if {![info exists axis(1)]} { return [lindex $rows 0 0] }
    if {![info exists axis(2)]} {
        return [interpolate $axis(1) [expr {[llength $rows] == 1 ? [lindex $rows 0] : [lmap row $rows { lindex $row 0 }]}] $at(1)]
    }
    set column [lmap row $rows { interpolate $axis(2) $row $at(2) }]
    interpolate $axis(1) $column $at(1)
}

# The model's figure of one check or arc of a port, in ns. A clock's insertion delay is an arc of
# its own pin, which names no related pin.
proc model_figure {port clock check edge load} {
    set type [dict get {setup setup_rising hold hold_rising late rising_edge early rising_edge
        insertion_late max_clock_tree_path insertion_early min_clock_tree_path} $check]
    set kind [expr {$check in {setup hold} ? "${edge}_constraint" : "cell_$edge"}]
    set early [expr {$check eq "early"}]
    if {[string match insertion* $check]} { set clock "" }
    set found {}
    foreach group [pin_timing $port] {
        if {[dict get $group related] ne $clock || [dict get $group type] ne $type} continue
        if {$type eq "rising_edge" && [dict get $group early] != $early} continue
        if {![dict exists $group tables $kind]} continue
        lappend found [dict get $group tables $kind]
    }
    if {[llength $found] != 1} { error "$port has [llength $found] $check $edge arcs to $clock in the model" }
    table_value [lindex $found 0] [dict create related_pin_transition 0 constrained_pin_transition 0 \
        input_net_transition 0 total_output_net_capacitance $load]
}

# Read the corner's parasitics of the final layout
read_spef $parasitics

# Constraints of mode func with the corner's derates, less what the model leaves to the chip: the
# port driving cell (ideal slews at the pins) and the port budgets, in whose place each measured
# port gets a delay of 0 from its clock's ideal edge.
set file [open constraints/lpc_top_func.sdc]
set mode_text [read $file]
close $file
set file [open constraints/lpc_top_common.tcl]
set common_lines [split [read $file] "\n"]
close $file
set source_line "source constraints/lpc_top_common.tcl"
if {[string first $source_line $mode_text] < 0} { error "constraints/lpc_top_func.sdc no longer sources $source_line" }
set kept [lsearch -all -inline -not -regexp $common_lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s}]
if {[llength $common_lines] - [llength $kept] < 2} { error "no port budgets found in constraints/lpc_top_common.tcl" }
file mkdir [file dirname $::env(CHECK_SDC)]
set file [open $::env(CHECK_SDC) w]
puts -nonewline $file [string map [list $source_line [join $kept "\n"]] $mode_text]
close $file
set ::clock_tree_built 1
set ::env(FLOW_TIMING_ROLE) $corner
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# At a corner where the long-life grade binds only the clock cells (fast), grade late data cells
# alike. The model's derated views cannot tell the two uses of one cell apart, and carry the
# clock's grade for the capture clock of hold checks.
source flow/derates.tcl
set factors [long_life_factors $corner]
set late_clock [dict get $factors late,cell,clock]
set late_data [dict get $factors late,cell,data]
if {$late_clock != $late_data} {
    set_timing_derate -late -cell_delay -data $late_clock
    puts [format "model: late data cells graded %.3f as the model carries them, %.3f in sign-off" $late_clock $late_data]
}

# The clock of each port, from the model
proc port_clock {port} {
    set clocks [lsort -unique [lmap group [pin_timing $port] { dict get $group related }]]
    if {[llength $clocks] != 1} { error "$port has arcs to [llength $clocks] clocks in the model: $clocks" }
    return [lindex $clocks 0]
}
foreach port $inputs { set_input_delay 0 -clock [port_clock $port] [get_ports $port] }
foreach port $outputs { set_output_delay 0 -clock [port_clock $port] [get_ports $port] }

# The timer's figure of one check or arc, as the model defines it: for a check, the worst over the
# port's registers of data delay less capture clock delay plus the register's own margin; for an
# arc, the arrival at the port from the clock edge. Each comes with the sum of the delays that make
# it up, which the limit is taken from.
proc timer_figure {port clock check edge} {
    set path_delay [dict get {setup max hold min late max early min} $check]
    set side [expr {$check in {setup hold} ? "-${edge}_from" : "-${edge}_to"}]
    set ends [find_timing_paths $side [get_ports $port] -path_delay $path_delay -group_path_count 10000 \
        -endpoint_path_count 1]
    set figure ""
    foreach end $ends {
        if {[get_name [$end target_clk]] ne $clock} continue
        set data [$end data_arrival_time]
        set capture [$end target_clk_delay]
        switch -- $check {
            setup   { set value [expr {$data - $capture + [$end margin]}]; set delays [expr {abs($data) + abs($capture)}] }
            hold    { set value [expr {$capture - $data + [$end margin]}]; set delays [expr {abs($data) + abs($capture)}] }
            default { set value $data; set delays [expr {abs($data)}] }
        }
        set value [expr {$value * 1e9}]
        if {$figure eq "" || ($check eq "early" ? $value < $figure : $value > $figure)} {
            set figure $value
            set base [expr {$delays * 1e9}]
        }
    }
    if {$figure eq ""} { error "the timer has no $check path for $port ($edge) to $clock" }
    return [list $figure $base]
}

# The timer's insertion delay of a clock, the latest or earliest rising arrival at its registers
# from its pin
proc timer_insertion {clock check} {
    set side [expr {$check eq "insertion_late" ? "max" : "min"}]
    set root [get_property [get_ports $clock] arrival_${side}_rise]
    set figure ""
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set value [expr {$arrival - $root}]
        if {$figure eq "" || ($side eq "max" ? $value > $figure : $value < $figure)} { set figure $value }
    }
    if {$figure eq ""} { error "the timer has no register clocked by $clock" }
    return [list $figure [expr {abs($figure)}]]
}

# Compare one check or arc, against 2% of the delays in the timer's figure
set passed 0
set failed 0
proc compare {port clock check edge load} {
    if {[string match insertion* $check]} {
        lassign [timer_insertion $clock $check] timer base
    } else {
        lassign [timer_figure $port $clock $check $edge] timer base
    }
    set model [model_figure $port $clock $check $edge $load]
    set difference [expr {$model - $timer}]
    set share [expr {100.0 * $difference / $base}]
    if {abs($share) <= $::limit_pct} {
        set verdict ok
        incr ::passed
    } else {
        set verdict FAIL
        incr ::failed
    }
    puts [format "model: %s %s %s %s %s timer %.3f model %.3f difference %+.3f ns, %+.1f%% of %.3f ns" \
        $verdict $port $::corner $check $edge $timer $model $difference $share $base]
}

# Compare each clock's insertion delay, every check of the inputs, and every arc of the outputs,
# the last at the load that the timer sees on the port's net
foreach clock {clk ring_clk} {
    foreach check {insertion_late insertion_early} { compare $clock $clock $check rise 0 }
}
foreach port $inputs {
    set clock [port_clock $port]
    foreach check {setup hold} { foreach edge {rise fall} { compare $port $clock $check $edge 0 } }
}
foreach port $outputs {
    set clock [port_clock $port]
    set net [get_nets -of_objects [get_ports $port]]
    set load [get_property $net capacitance]
    foreach check {late early} { foreach edge {rise fall} { compare $port $clock $check $edge $load } }
}

puts "model: $corner corner, $passed passed, $failed failed (limit $limit_pct% of the delays in each figure)"
if {$failed} {
    puts "model: FAIL"
    exit 1
}
puts "model: PASS"
