# Scan enable and reset trees

# Centre of items {object x y}
proc centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        lassign $item object x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Split items {object x y} into clusters of at most size, halving along the wider side
proc clusters {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $wide $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

# Buffer tree of a net: leaf buffers of one master over the loads, trunk buffers of another above
proc buffer_tree {net master trunk_master size} {
    set block [ord::get_db_block]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend items [list $iterm $x $y]
    }
    set level 0
    set added 0
    while {[llength $items] > $size} {
        set next {}
        set index 0
        foreach cluster [clusters $items $size] {
            set name "[$net getName]_tree_${level}_$index"
            # Name the net apart from its buffer: a netlist can't hold a wire and an instance of one name
            set buffer [odb::dbInst_create $block [expr {$level ? $trunk_master : $master}] $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $branch
            foreach item $cluster {
                set load [lindex $item 0]
                $load disconnect
                $load connect $branch
            }
            lassign [centre $cluster] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $branch setDoNotTouch true
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr added
        }
        foreach item $next { [lindex $item 0] connect $net }
        set items $next
        incr level
    }
    $net setDoNotTouch true
    return [list $added $level]
}
