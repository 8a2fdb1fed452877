# Clock trunk shapes at turned macro pins

source checks/views.tcl
set output $::env(CHECK_BAD_DEF)
set expect [open $::env(CHECK_BAD_EXPECT) w]

proc dbu {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Side of the outline that the clock pin faces in each orientation. A_CLK lies on the bottom
# edge of the macro, so a quarter turn puts it on the east or west edge.
set turns {R90 east R270 west MXR90 west}

# Take the first macros by name, one for each orientation
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lrange [lsort $macros] 0 [expr {[dict size $turns] - 1}]]
if {[llength $macros] < [dict size $turns]} { error "the layout has [llength $macros] macros, the case needs [dict size $turns]" }

foreach name $macros {orient side} $turns {
    set macro [$block findInst $name]
    set clock_pin [$macro findITerm A_CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { error "$name/A_CLK has no net" }

    # Turn the macro in place and find its clock pin on the expected edge
    $macro setPlacementStatus PLACED
    $macro setOrient $orient
    set outline [$macro getBBox]
    set pin [$clock_pin getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$side eq "east"} {
        set edge [$outline xMax]
        set out 1
        set touches [expr {[$pin xMax] == $edge}]
    } else {
        set edge [$outline xMin]
        set out -1
        set touches [expr {[$pin xMin] == $edge}]
    }
    if {!$touches} { error "$name turned $orient has A_CLK off its $side edge" }

    # Replace the net's wires by two narrow pieces: a Metal4 stub 2 um out of the edge, which is
    # pin access, and a Metal3 piece 6 to 9 um out, which is not
    set stub_x [expr {$edge + $out * [dbu 2.0]}]
    set far_x0 [expr {$edge + $out * [dbu 6.0]}]
    set far_x1 [expr {$edge + $out * [dbu 9.0]}]
    set tech [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    $encoder newPath [$tech findLayer Metal4] ROUTED
    $encoder addPoint $stub_x [expr {$pin_y - [dbu 1.0]}]
    $encoder addPoint $stub_x [expr {$pin_y + [dbu 1.0]}]
    $encoder newPath [$tech findLayer Metal3] ROUTED
    $encoder addPoint $far_x0 $pin_y
    $encoder addPoint $far_x1 $pin_y
    $encoder end

    # Keep the far piece clear of every other pin of the net
    foreach iterm [$net getITerms] {
        if {$iterm eq $clock_pin} continue
        set box [$iterm getBBox]
        set gap [expr {max([$box xMin] - max($far_x0, $far_x1), min($far_x0, $far_x1) - [$box xMax], \
            [$box yMin] - $pin_y, $pin_y - [$box yMax])}]
        if {$gap < [dbu 3.0]} { error "the far piece on [$net getName] lies within 3 um of a pin" }
    }

    puts $expect "trunk: macro pin $name/A_CLK ($orient) on net [$net getName], access"
    puts $expect "trunk: pin access at macro pin $name/A_CLK, net [$net getName]: Metal4 width 0.20 um, 2.20 um long"
    puts $expect "trunk: FAIL net [$net getName]: Metal3 width 0.20 um, 3.20 um long"
    puts "trunk pin faults: $name turned $orient, clock pin on the $side edge, net [$net getName]"
}

close $expect
write_def $output
