# Wiring budget

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/plan.tcl
set_thread_count 1

proc fail {message} {
    puts "budget: FAIL $message"
    exit 1
}

proc microns {value} { format %.2f [ord::dbu_to_microns $value] }

proc percent {count tracks} {
    if {!$tracks} { return "no tracks" }
    format %.1f%% [expr {100.0 * $count / $tracks}]
}

# Intervals as low high, sorted and joined where they overlap
proc merge {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && $low < [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

# Read the placed layout
set odb [expr {[info exists ::env(BUDGET_ODB)] ? $::env(BUDGET_ODB) : "$::env(FLOW_RESULTS)/5_place.odb"}]
if {![file exists $odb]} { fail "no layout $odb" }
puts "budget: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Check that macros and cells are placed
set macros {}
set loose_macros 0
set cells 0
set loose_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst isPlaced]} { lappend macros $inst } else { incr loose_macros }
    } else {
        incr cells
        if {![$inst isPlaced]} { incr loose_cells }
    }
}
if {![llength $macros]} { fail "$odb has no placed macro, so there is no row or column to cut" }
if {$loose_macros} { fail "$loose_macros macros in $odb are not placed" }
if {!$cells} { fail "$odb has no standard cell" }
if {$loose_cells} { fail "$loose_cells of $cells standard cells are not placed in $odb" }

# Cut through the middle of each row of macros, across the core, and of each column, up the core
set cuts {}
set rows [merge [lmap inst $macros { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
set number 1
foreach span $rows {
    lappend cuts "row $number" y [expr {([lindex $span 0] + [lindex $span 1]) / 2}] $span
    incr number
}
set columns [merge [lmap inst $macros { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
set letter 65
foreach span $columns {
    lappend cuts "column [format %c $letter]" x [expr {([lindex $span 0] + [lindex $span 1]) / 2}] $span
    incr letter
}
puts "budget: [llength $macros] macros in [llength $rows] rows and [llength $columns] columns"

# Units of instances and ports
proc inst_unit {name} {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} { return lane$lane }
    if {[regexp {^u_(apsi|ohx|map|timer|regs|ring|sweep)\.} $name -> unit]} { return $unit }
    return other
}

proc port_unit {name} {
    if {[regexp {^(fr|fab|ring|scan)_} $name -> interface]} { return ${interface}_port }
    return other
}

# Sort the masters: clock inputs, tie cells, and buffers and inverters by their one input
set clock_mterms {}
set ties {}
set single_input {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set inputs {}
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getSigType] eq "CLOCK"} { dict set clock_mterms $mterm 1 }
            switch -- [$mterm getIoType] {
                INPUT  { lappend inputs [$mterm getName] }
                OUTPUT { incr outputs }
            }
        }
        foreach cell [get_lib_cells -quiet */[$master getName]] {
            foreach port [get_lib_pins -of_objects $cell] {
                if {[get_property $port is_clock]} { dict set clock_mterms [$master findMTerm [get_property $port name]] 1 }
            }
        }
        if {!$outputs} continue
        if {![llength $inputs]} { dict set ties [$master getName] 1 }
        if {[llength $inputs] == 1 && $outputs == 1} { dict set single_input [$master getName] [lindex $inputs 0] }
    }
}

# Mark clock nets: every net that reaches a clock pin, directly or through buffers and inverters
set work {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend work $net; continue }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $clock_mterms [$iterm getMTerm]]} { lappend work $net; break }
    }
}
set clock_nets {}
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || ![dict exists $single_input $master]} continue
        set input [[$inst findITerm [dict get $single_input $master]] getNet]
        if {$input ne "NULL"} { lappend work $input }
    }
}

# Mark constant nets: every net that a tie cell drives, directly or through buffers and inverters
set work {}
foreach inst [$block getInsts] {
    if {![dict exists $ties [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
    }
}
set constant_nets {}
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $constant_nets [$net getName]]} continue
    dict set constant_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $single_input [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
        }
    }
}

# Collect every net but the supply as its extent, its pins (x, y and unit) and its kind. A cell
# pin stands at the cell's centre, a macro pin at its own shapes.
set counted_nets {}
set supply 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} { incr supply; continue }
    set kind [expr {[dict exists $constant_nets $name] ? "constant" : [dict exists $clock_nets $name] ? "clock" : "signal"}]
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { fail "pin [$iterm getName] of macro $inst_name has no shape" }
            lappend pins $x $y [inst_unit $inst_name]
            continue
        }
        if {![info exists places($inst_name)]} {
            set box [$inst getBBox]
            set places($inst_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [inst_unit $inst_name]]
        }
        lappend pins {*}$places($inst_name)
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} { fail "port [$bterm getName] has no pin" }
        lappend pins $x $y [port_unit [$bterm getName]]
    }
    if {[llength $pins] < 6} continue
    set xs [lmap {x y unit} $pins { set x }]
    set ys [lmap {x y unit} $pins { set y }]
    lappend counted_nets [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $pins $kind]
}
set net_kinds {signal 0 clock 0 constant 0}
foreach record $counted_nets { dict incr net_kinds [lindex $record 5] }
puts "budget: [llength $counted_nets] nets counted ([dict get $net_kinds clock] clock, [dict get $net_kinds constant] constant),\
      $supply supply nets left out"

# Unit that names one side of a net: the one with most pins there, a named unit before other
proc side_unit {counts} {
    set best other
    set most 0
    foreach unit [lsort [dict keys $counts]] {
        if {$unit ne "other" && [dict get $counts $unit] > $most} {
            set best $unit
            set most [dict get $counts $unit]
        }
    }
    return $best
}

# Nets with pins on both sides of a cut, their count by kind, and by pair of units
proc crossings {nets axis position} {
    set total 0
    set kinds {signal 0 clock 0 constant 0}
    set pairs {}
    foreach record $nets {
        lassign $record x0 x1 y0 y1 pins kind
        set low [expr {$axis eq "y" ? $y0 : $x0}]
        set high [expr {$axis eq "y" ? $y1 : $x1}]
        if {$low >= $position || $high < $position} continue
        incr total
        dict incr kinds $kind
        set below {}
        set above {}
        foreach {x y unit} $pins {
            if {($axis eq "y" ? $y : $x) < $position} { dict incr below $unit } else { dict incr above $unit }
        }
        dict incr pairs [join [lsort -unique [list [side_unit $below] [side_unit $above]]] -]
    }
    list $total $kinds $pairs
}

# Layers that cross the cuts: the signal layers but Metal1, whose tracks the cell rails and pins hold
lassign [split $route(signal_layers) -] bottom top
set lowest [expr {max(2, [[$tech findLayer $bottom] getRoutingLevel])}]
set highest [[$tech findLayer $top] getRoutingLevel]
set crossing_layers {y {} x {}}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
    if {[$block findTrackGrid $layer] eq "NULL"} { fail "$odb has no tracks on [$layer getName]" }
    dict lappend crossing_layers [expr {[$layer getDirection] eq "VERTICAL" ? "y" : "x"}] $layer
}

# Find what takes tracks on each layer: the macros whose views obstruct it, and the supply wires,
# the landings of the supply vias and the routing blockages on it, widened by half a wire and its
# spacing. The via stacks under a stripe close its tracks every two cell rows, and the router's
# own capacity leaves those tracks out too.
set macro_blockers {}
set grid_blockers {}
foreach layer [concat {*}[dict values $crossing_layers]] {
    dict set macro_blockers [$layer getName] {}
    dict set grid_blockers [$layer getName] {}
}
foreach inst $macros {
    set box [$inst getBBox]
    set obstructed {}
    foreach shape [[$inst getMaster] getObstructions] { dict set obstructed [[$shape getTechLayer] getName] 1 }
    foreach name [dict keys $obstructed] {
        if {[dict exists $macro_blockers $name]} { dict lappend macro_blockers $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
}
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {$via eq "NULL"} { fail "a via of net [$net getName] at [$box getViaXY] has no definition" }
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
                lappend shapes [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "NULL" || ![dict exists $grid_blockers [$layer getName]]} continue
    set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    dict lappend grid_blockers [$layer getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Tracks of a layer that cross a cut inside the core and stay clear of its blockers along the
# whole depth of the row or column, from low to high
proc free_tracks {layer axis low high blocker_sets} {
    global core
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$axis eq "y"} {
        set tracks [$grid getGridX]
        set first [$core xMin]
        set last [$core xMax]
    } else {
        set tracks [$grid getGridY]
        set first [$core yMin]
        set last [$core yMax]
    }
    set blocked {}
    foreach blockers $blocker_sets {
        foreach rect [dict get $blockers [$layer getName]] {
            lassign $rect x0 y0 x1 y1
            if {$axis eq "y" && $y0 <= $high && $low <= $y1} { lappend blocked [list $x0 $x1] }
            if {$axis eq "x" && $x0 <= $high && $low <= $x1} { lappend blocked [list $y0 $y1] }
        }
    }
    set blocked [merge $blocked]
    set count 0
    set next 0
    foreach track [lsort -integer $tracks] {
        if {$track < $first || $track > $last} continue
        while {$next < [llength $blocked] && [lindex $blocked $next 1] < $track} { incr next }
        if {$next < [llength $blocked] && [lindex $blocked $next 0] <= $track} continue
        incr count
    }
    return $count
}

# Measure every cut
set results {}
set layer_rows {}
set over {}
foreach {cut axis position span} $cuts {
    lassign $span low high
    set passed {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {$axis eq "y" && [$box yMin] <= $position && $position <= [$box yMax]} { lappend passed [list [$box xMin] $inst] }
        if {$axis eq "x" && [$box xMin] <= $position && $position <= [$box xMax]} { lappend passed [list [$box yMin] $inst] }
    }
    set names {}
    foreach entry [lsort -integer -index 0 $passed] {
        set bank [bank_of [[lindex $entry 1] getName]]
        lappend names [expr {$bank eq "" ? [[lindex $entry 1] getName] : $bank}]
    }

    lassign [crossings $counted_nets $axis $position] demand kinds pairs

    set tracks 0
    set router_tracks 0
    foreach layer [dict get $crossing_layers $axis] {
        set outside [free_tracks $layer $axis $low $high [list $macro_blockers]]
        set count [free_tracks $layer $axis $low $high [list $macro_blockers $grid_blockers]]
        set adjustment [expr {[dict exists $route(adjustment) [$layer getName]] ? [dict get $route(adjustment) [$layer getName]] : 0.0}]
        set left [expr {int(round($count * (1.0 - $adjustment)))}]
        incr tracks $count
        incr router_tracks $left
        lappend layer_rows [list $cut [$layer getName] $outside [expr {$outside - $count}] $count \
            [format %.0f%% [expr {100 * $adjustment}]] $left]
    }

    set top_pairs [lrange [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $pairs]] 0 19]
    set fits [expr {$tracks > 0 && $demand < $floorplan(budget_limit) * $tracks}]
    if {!$fits} { lappend over $cut }
    lappend results [list $cut "$axis [microns $position]" [join $names] $demand [dict get $kinds clock] [dict get $kinds constant] \
        $tracks [percent $demand $tracks] $router_tracks [percent $demand $router_tracks] \
        [join [lmap {pair count} $top_pairs { list $pair $count }] ",\n"]]
    puts "budget: $cut at $axis [microns $position] um ([join $names]), $demand nets ([dict get $kinds clock] clock,\
          [dict get $kinds constant] constant) on $tracks tracks [percent $demand $tracks], [expr {$fits ? "under" : "OVER"}];\
          router's share [percent $demand $router_tracks] of $router_tracks"
}

# Write a simple table. A cell may hold several lines, but not in the first column.
proc rst_table {channel headers rows} {
    set widths [lmap header $headers { string length $header }]
    foreach row $rows {
        set column 0
        foreach cell $row {
            foreach line [split $cell \n] { lset widths $column [expr {max([lindex $widths $column], [string length $line])}] }
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    puts $channel $rule
    puts $channel [string trimright [join [lmap header $headers width $widths { format %-*s $width $header }] "  "]]
    puts $channel $rule
    foreach row $rows {
        set height [tcl::mathfunc::max {*}[lmap cell $row { llength [split $cell \n] }]]
        for {set line 0} {$line < $height} {incr line} {
            puts $channel [string trimright [join [lmap cell $row width $widths { format %-*s $width [lindex [split $cell \n] $line] }] "  "]]
        }
    }
    puts $channel $rule
}

# Write a paragraph, wrapped
proc paragraph {channel text} {
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 90} {
            puts $channel $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    puts $channel $line
    puts $channel ""
}

# Write the report
set limit [format %.0f%% [expr {100 * $floorplan(budget_limit)}]]
set vertical [join [lmap layer [dict get $crossing_layers y] { $layer getName }] " and "]
set horizontal [join [lmap layer [dict get $crossing_layers x] { $layer getName }] " and "]
file mkdir $::env(FLOW_REPORTS)
set report $::env(FLOW_REPORTS)/wiring_budget.rst
set channel [open $report w]
puts $channel "Wiring budget"
puts $channel "============="
puts $channel ""
paragraph $channel "[$block getName] in ``$odb`` has [llength $macros] macros in [llength $rows] rows and\
    [llength $columns] columns. A line through the middle of each row runs across the core, and one through\
    the middle of each column runs up it. The table counts the nets that cross each line against the\
    routing tracks that cross it. Every cut must stay under $limit of its tracks."
paragraph $channel "A row's line is crossed by $vertical, and a column's by $horizontal. A track is counted\
    when a wire can follow it across the whole row or column of macros inside the core, outside the macros\
    whose views obstruct its layer and clear of the supply grid's wires and via landings and of the routing\
    blockages on it. Metal1 is not counted, because the cell rails and pins hold its tracks."
paragraph $channel "A net crosses when it has pins on both sides. Every net but the supply nets is counted,\
    and the clock and constant nets among them are given in their own columns. Before the clock tree is\
    built, each clock is one net. Each net is counted once under the units on its two sides, or under one\
    unit when it holds both sides. A side is named by the unit that holds most of the net's pins there, and\
    a named unit goes before other, which holds buffers and every cell outside the units. The ten\
    largest pairs of each cut are listed. Positions are in um."
paragraph $channel "Router tracks are what the global router's layer adjustments leave of the tracks, and\
    the router's share is given beside the judged one. The limit does not apply to it, because the\
    adjustments hold back the same room for pin access and detours that the limit keeps."
rst_table $channel {Cut Position {Macros passed} Nets Clock Constant Tracks Share {Router tracks} {Router share} {Top unit pairs}} $results
puts $channel ""
if {[llength $over]} {
    paragraph $channel "Over the limit: [join $over {, }]."
} else {
    paragraph $channel "Every cut is under the limit."
}
puts $channel "Tracks by layer"
puts $channel "---------------"
puts $channel ""
paragraph $channel "Outside macros counts the tracks that cross the line outside the macros that obstruct the\
    layer. Grid gives those of them that the supply grid or a routing blockage closes somewhere along the\
    row or column, and Tracks what is left. The adjustment is the share of a layer's tracks that the global\
    router leaves to detailed routing."
rst_table $channel {Cut Layer {Outside macros} Grid Tracks Adjustment {Router tracks}} $layer_rows
puts $channel ""
puts $channel "Written by ``make budget`` (``flow/budget.tcl``)."
close $channel
puts "budget: wrote $report"

if {[llength $over]} {
    puts "budget: [llength $over] of [expr {[llength $cuts] / 4}] cuts over $limit of their tracks: [join $over {, }]"
    exit 1
}
puts "budget: every cut is under $limit of its tracks"
