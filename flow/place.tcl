# Placement

source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
source flow/settings/floorplan.tcl
source flow/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/4_scan.odb
source flow/timing.tcl

# Read-capture flops: the single flop that each A_DOUT pin drives.
# Their nets are kept from buffering, so that nothing stands between pin and flop.
set captures {}
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend loads $load } }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        lappend captures $macro $iterm [[lindex $loads 0] getInst]
        $net setDoNotTouch true
    }
}

# Take a cell out of its fence if it was moved outside it
proc leave_fence {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} return
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence [[$group getRegion] getBoundaries] {
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} return
    }
    $group removeInst $inst
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place(density)

# Move each read-capture flop to its macro's A_DOUT pin, on the side the pins face.
# The read capture is the block's critical path and leaves no time for a wire or a buffer.
set moved 0
foreach {macro iterm flop} $captures {
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    set x [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] : [$box xMin] - $width}]
    $flop setLocation $x [expr {$pin_y - $height / 2}]
    leave_fence $flop
    incr moved
}
puts "place: $moved read-capture flops moved to their pins"

# Move the stream and fabric port registers to their pins, with at most two gates between.
# The ports' budgets leave the register side of each port a full cycle for the way inward.
proc is_flop {inst} { expr {[$inst findITerm SCD] ne "NULL"} }

# Flops that an input reaches first, breadth first through at most depth gates; buffers and
# inverters, which repair adds, are not counted
proc flops_after {net depth} {
    set nets [list $net]
    set level 0
    while {[llength $nets] && $level <= $depth} {
        set found {}
        set next {}
        set through {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                set repair [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        if {$repair} { lappend through [$out getNet] } else { lappend next [$out getNet] }
                    }
                }
            }
        }
        if {[llength $found]} { return $found }
        if {[llength $through]} {
            set nets [concat $through $next]
        } else {
            set nets $next
            incr level
        }
    }
    return {}
}

proc flops_before {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return [list $inst] }
    if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found {*}[flops_before [$iterm getNet] [expr {$depth - 1}]] }
    }
    return $found
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set pinned 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {![string match fr_* $name] && ![string match fab_* $name] || $net eq "NULL"} continue
    set flops [expr {[$bterm getIoType] eq "INPUT" ? [flops_after $net 2] : [flops_before $net 2]}]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach flop [lsort -unique $flops] {
        set width [[$flop getMaster] getWidth]
        set x [expr {$pin_x < [$core xMin] ? [$core xMin] : [$core xMax] - $width}]
        $flop setLocation $x [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$flop getMaster] getHeight]))}]
        leave_fence $flop
        incr pinned
    }
}
puts "place: $pinned port registers moved to their pins"

# Buffer every port, so that no port drives or is driven by logic directly
buffer_ports -inputs -outputs
puts "place: ports buffered"

# Build the scan enable and reset trees again on the placed loads. They were first built on the
# placement that ordered the chains, and their nets are kept from repair. A tree that a scan
# step of an earlier flow built on a constant net is only taken apart.
source flow/trees.tcl
set block [ord::get_db_block]
set trees {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_tree_(\d+)_\d+$} [$inst getName] -> root level]} continue
    dict lappend trees $root $inst
}
dict for {root buffers} $trees {
    set net [$block findNet $root]
    if {$net eq "NULL"} { error "tree $root has no root net" }
    set loads {}
    foreach buffer $buffers {
        set branch [[$buffer findITerm X] getNet]
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && ![regexp {_tree_\d+_\d+$} [[$iterm getInst] getName]]} { lappend loads $iterm }
        }
    }
    $net setDoNotTouch false
    set branches [lmap buffer $buffers { [$buffer findITerm X] getNet }]
    foreach branch $branches { $branch setDoNotTouch false }
    foreach buffer $buffers {
        $buffer setDoNotTouch false
        odb::dbInst_destroy $buffer
    }
    foreach branch $branches { odb::dbNet_destroy $branch }
    foreach iterm $loads { $iterm connect $net }
    if {[tie_value $net] ne ""} {
        $net setDoNotTouch true
        puts "place: $root holds a constant, [llength $buffers] buffers of its tree taken out"
        continue
    }
    lassign [buffer_tree $net [[ord::get_db] findMaster $scan(tree_buffer)] \
        [[ord::get_db] findMaster $scan(tree_trunk_buffer)] $scan(tree_fanout) $scan(tree_span)] added levels
    puts "place: $root to [llength $loads] pins through $added buffers in $levels levels"
}

# Build a tree on the placed pins of each net that drives several macro mask pins. One gate
# drives the mask pins along a macro's whole pin edge, and placement and repair string them on
# chains of small buffers, which later repair reworks past the macro's own slew limit (0.38 ns
# at the fast corner). The tree starts at the last net ahead of the pins with their polarity.
set masks {}
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match $scan(mask_pins) [[$iterm getMTerm] getName]]} continue
        set root $net
        set inverted 0
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set role [cell_role [[$driver getInst] getMaster]]
            if {$role ni {buffer inverter}} break
            foreach pin [[$driver getInst] getITerms] { if {[$pin isInputSignal]} { set net [$pin getNet] } }
            if {$role eq "inverter"} { set inverted [expr {!$inverted}] }
            if {!$inverted} { set root $net }
        }
        if {[tie_value $root] eq ""} { dict incr masks [$root getName] }
    }
}
dict for {name pins} $masks {
    if {$pins < 2} continue
    set net [$block findNet $name]
    lassign [net_loads $net] loads cells
    set inverted_loads 0
    foreach {load inverted} $loads { incr inverted_loads $inverted }
    if {$inverted_loads} {
        puts "place: mask net $name keeps its buffers, $inverted_loads of its loads are inverted"
        continue
    }
    foreach {load inverted} $loads { $load disconnect }
    set branches {}
    foreach cell $cells {
        foreach pin [$cell getITerms] { if {[$pin isOutputSignal]} { lappend branches [$pin getNet] } }
        $cell setDoNotTouch false
        odb::dbInst_destroy $cell
    }
    foreach branch $branches {
        $branch setDoNotTouch false
        odb::dbNet_destroy $branch
    }
    foreach {load inverted} $loads { $load connect $net }
    lassign [buffer_tree $net [[ord::get_db] findMaster $scan(tree_buffer)] \
        [[ord::get_db] findMaster $scan(tree_trunk_buffer)] $scan(tree_fanout) $scan(tree_span)] added levels
    puts "place: mask net $name to [expr {[llength $loads] / 2}] pins, $pins on macros, through $added buffers in $levels levels, [llength $cells] buffers taken out"
}

# Keep repair off the constant nets and any buffers that placement hung on them. Tie cells
# replace them once the placement is legal.
foreach net [$block getNets] {
    if {[tie_value $net] eq ""} continue
    $net setDoNotTouch true
    lassign [net_loads $net] loads cells
    foreach cell $cells {
        foreach pin [$cell getITerms] { if {[$pin isOutputSignal]} { [$pin getNet] setDoNotTouch true } }
    }
}

# Repair slew, capacitance and fanout, which also builds the scan enable and reset trees
estimate_parasitics -placement
repair_design

# Legalise, with the new buffers in the fences they stand in
puts "place: [join_fences] buffers joined their fences"
detailed_placement -max_displacement $place(max_displacement)
improve_placement

# Put tie cells beside the loads of the constant nets, with every other cell held still
source flow/ties.tcl
check_placement -verbose

source flow/report_place.tcl

write_db $results/5_place.odb
write_def $results/5_place.def
