# Scan enable, reset and mask trees

# Role of a cell master from its Liberty function: tie1, tie0, buffer, inverter or other
proc cell_role {master} {
    global cell_roles
    if {![info exists cell_roles]} {
        set cell_roles {}
        foreach cell [get_lib_cells */*] {
            set inputs {}
            set functions {}
            foreach pin [get_lib_pins -of_objects $cell] {
                switch [get_property $pin direction] {
                    input { lappend inputs [get_property $pin name] }
                    output { lappend functions [get_property $pin function] }
                }
            }
            set role other
            if {[llength $functions] == 1 && [llength $inputs] == 0 && [lindex $functions 0] in {0 1}} {
                set role tie[lindex $functions 0]
            } elseif {[llength $functions] == 1 && [llength $inputs] == 1} {
                if {[lindex $functions 0] eq [lindex $inputs 0]} { set role buffer }
                if {[lindex $functions 0] eq "!$inputs"} { set role inverter }
            }
            dict set cell_roles [get_property $cell name] $role
        }
    }
    set name [$master getName]
    expr {[dict exists $cell_roles $name] ? [dict get $cell_roles $name] : "other"}
}

# Value that a tie cell holds on a net, or "" if no tie cell drives it
proc tie_value {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set role [cell_role [[$driver getInst] getMaster]]
    expr {$role in {tie0 tie1} ? [string index $role end] : ""}
}

# Loads behind the buffers and inverters of a net, as a list of load and polarity (1 where an
# odd number of inverters stands between), and the buffers and inverters passed. A buffer that
# drives a port counts as a load, and so does an output port.
proc net_loads {net} {
    set loads {}
    set cells {}
    set work [list $net 0]
    while {[llength $work]} {
        set work [lassign $work net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set role [cell_role [$inst getMaster]]
            set output NULL
            foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { set output [$pin getNet] } }
            if {$role in {buffer inverter} && $output ne "NULL" && ![llength [$output getBTerms]]} {
                lappend cells $inst
                lappend work $output [expr {$role eq "inverter" ? !$inverted : $inverted}]
            } else {
                lappend loads $iterm $inverted
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm $inverted }
        }
    }
    list $loads $cells
}

# Place of a load, an instance pin or a port
proc load_location {load} {
    if {[$load getTypeName] eq "dbBTerm"} {
        lassign [$load getFirstPinLocation] found x y
    } else {
        lassign [$load getAvgXY] found x y
        if {!$found} { lassign [[$load getInst] getLocation] x y }
    }
    list $x $y
}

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

# Split items {object x y} into clusters of at most size, halving along the wider side, until
# each cluster also lies within a half-perimeter of span (in dbu; 0 for no bound)
proc clusters {items size {span 0}} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || [llength $items] <= $size && ($span == 0 || $dx + $dy <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] [clusters [lrange $sorted $half end] $size $span]
}

# Place of a net's driver, a port or an instance pin
proc driver_location {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { return [list $x $y] }
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$net getName] has no driver" }
    lassign [$driver getAvgXY] found x y
    if {!$found} { lassign [[$driver getInst] getLocation] x y }
    list $x $y
}

# New buffer of the tree of a net at x y, driving a new branch net
proc tree_buffer {net master level index x y} {
    set block [ord::get_db_block]
    set name "[$net getName]_tree_${level}_$index"
    # Name the net apart from its buffer: a netlist can't hold a wire and an instance of one name
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Buffer tree of a net: leaf buffers of one master over clusters of at most size loads, trunk
# buffers of another above them, each driving pins within span um. Where the trunk buffers lie
# too far apart to share a driver, they are joined in pairs. A chain of trunk buffers, the first
# beside the driver and each within span of the next, carries the net to the top of the tree.
proc buffer_tree {net master trunk_master size span} {
    if {[tie_value $net] ne ""} { error "[$net getName] holds a constant and gets tie cells, not a tree" }
    set span [ord::microns_to_dbu $span]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend items [list $iterm {*}[load_location $iterm]] }
    }

    # Cluster level by level, up to one top buffer
    set buffers {}
    set level 0
    while {[llength $items] > 1 || $level == 0} {
        set groups [clusters $items $size $span]
        if {$level > 0 && [llength $groups] > [llength $items] / 2} { set groups [clusters $items 2] }
        set next {}
        set index 0
        foreach group $groups {
            lassign [centre $group] x y
            set buffer [tree_buffer $net [expr {$level ? $trunk_master : $master}] $level $index $x $y]
            set branch [[$buffer findITerm X] getNet]
            foreach item $group {
                set load [lindex $item 0]
                $load disconnect
                $load connect $branch
            }
            lappend next [list [$buffer findITerm A] $x $y]
            lappend buffers $buffer
            incr index
        }
        set items $next
        incr level
    }

    # Chain from the driver to the top buffer
    lassign [lindex $items 0] top top_x top_y
    lassign [driver_location $net] x y
    set steps [expr {max(1, int(ceil((abs($top_x - $x) + abs($top_y - $y)) / double($span))))}]
    for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
        set buffer [tree_buffer $net $trunk_master $level 0 \
            [expr {$x + ($top_x - $x) * $step / $steps}] [expr {$y + ($top_y - $y) * $step / $steps}]]
        $top connect [[$buffer findITerm X] getNet]
        set top [$buffer findITerm A]
        lappend buffers $buffer
        incr level
    }
    $top connect $net

    # Keep the tree from repair, which would size its buffers for timing and rework its nets
    foreach buffer $buffers {
        $buffer setDoNotTouch true
        [[$buffer findITerm X] getNet] setDoNotTouch true
    }
    $net setDoNotTouch true
    return [list [llength $buffers] $level]
}
