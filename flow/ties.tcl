# Tie cells beside their loads

source flow/settings/ties.tcl
set block [ord::get_db_block]

# Find the tie masters by the value they hold
set tie_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set role [cell_role $master]
        if {$role in {tie0 tie1}} { dict set tie_masters [string index $role end] $master }
    }
}
if {[dict size $tie_masters] != 2} { error "ties: no tie cell for 0 or for 1 in the libraries" }

# Collect the loads of every constant net, with the value each one needs, behind any buffers
# and inverters that repair or an older tree put on the net
set items {0 {} 1 {}}
set old_cells {}
set old_nets {}
set constants 0
foreach net [$block getNets] {
    set value [tie_value $net]
    if {$value eq ""} continue
    lassign [net_loads $net] loads cells
    foreach {load inverted} $loads {
        dict lappend items [expr {$value ^ $inverted}] [list $load {*}[load_location $load]]
    }
    lappend old_cells [[$net getFirstOutput] getInst] {*}$cells
    lappend old_nets $net
    foreach cell $cells {
        foreach pin [$cell getITerms] { if {[$pin isOutputSignal]} { lappend old_nets [$pin getNet] } }
    }
    incr constants
}
set load_count [expr {[llength [dict get $items 0]] + [llength [dict get $items 1]]}]
puts "place: $constants constant nets, [llength $old_cells] tie cells and buffers on them, $load_count loads"

# Remove the old tie cells, buffers and nets
foreach net $old_nets { $net setDoNotTouch false }
foreach value {0 1} {
    foreach item [dict get $items $value] { [lindex $item 0] disconnect }
}
foreach cell $old_cells {
    $cell setDoNotTouch false
    odb::dbInst_destroy $cell
}
foreach net $old_nets { odb::dbNet_destroy $net }

# Give each cluster of loads its own tie cell at their centre. Its net is kept from repair,
# which would otherwise move the cell or hang buffers on it.
set span [ord::microns_to_dbu $ties(span)]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set ties_added {}
foreach value {0 1} {
    if {![llength [dict get $items $value]]} continue
    set master [dict get $tie_masters $value]
    set index 0
    foreach cluster [clusters [dict get $items $value] $ties(fanout) $span] {
        set name "tie${value}_$index"
        if {[$block findInst $name] ne "NULL"} { error "ties: $name exists already" }
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        foreach pin [$tie getITerms] { if {[$pin isOutputSignal]} { $pin connect $net } }
        foreach item $cluster { [lindex $item 0] connect $net }
        lassign [centre $cluster] x y

        # Step out of a macro whose pins the cluster holds, across its nearest edge. Left inside,
        # the cell would be legalised outside the fence in front of the pins, far from them.
        foreach box $macros {
            if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
            set steps [list [expr {$x - [$box xMin]}] x [expr {[$box xMin] - [$master getWidth]}] \
                            [expr {[$box xMax] - $x}] x [expr {[$box xMax] + [$master getWidth]}] \
                            [expr {$y - [$box yMin]}] y [expr {[$box yMin] - [$master getHeight]}] \
                            [expr {[$box yMax] - $y}] y [expr {[$box yMax] + [$master getHeight]}]]
            lassign [lsort -integer -stride 3 -index 0 $steps] distance axis position
            set $axis $position
        }
        $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $tie setPlacementStatus PLACED
        $net setDoNotTouch true
        lappend ties_added $tie
        incr index
    }
}
puts "place: [llength $ties_added] tie cells for $load_count loads"

# Legalise the tie cells alone: lock every other cell where it stands, and free it again after
puts "place: [join_fences] cells joined their fences"
set new {}
foreach tie $ties_added { dict set new [$tie getName] 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst [$inst getLocation]
}
detailed_placement -max_displacement $place(max_displacement)
set moved 0
foreach {inst location} $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} { incr moved }
}
if {$moved} { error "ties: held cells moved while the tie cells were legalised ($moved)" }

# Report the farthest load from its tie cell
set farthest 0
foreach tie $ties_added {
    set box [$tie getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pin [$tie getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        foreach load [concat [$net getITerms] [$net getBTerms]] {
            if {$load eq $pin} continue
            lassign [load_location $load] load_x load_y
            set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        }
    }
}
puts "place: [expr {[llength $locked] / 2}] other cells held still, farthest load [format %.1f [ord::dbu_to_microns $farthest]] um from its tie cell"
