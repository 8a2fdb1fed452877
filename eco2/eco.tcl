# Exercise and do-not-revert change on Release 1.2's routed database

source flow/kit.tcl
source flow/settings/route.tcl
source flow/plan.tcl
source eco2/settings.tcl
source eco2/lane_change.tcl
# The change was closed with the flow's wire-estimate hook, which flow/timing.tcl sources only when
# FLOW_HOOK_ESTIMATE names it; without it, placement and repair price wires otherwise and give another
# layout (Release 1.3 trial record, Hand trials and make). Refuse to run without it.
if {![info exists ::env(FLOW_HOOK_ESTIMATE)] || ![file readable $::env(FLOW_HOOK_ESTIMATE)]} {
    error "eco: no wire-estimate hook (FLOW_HOOK_ESTIMATE unset or unreadable); run make eco2-layout"
}
set start $::env(ECO_START)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set_thread_count $eco(threads)

# Clear an earlier run's reports, so that none is taken for this run's
foreach name {cells nets setup hold drc antenna paths} {
    file delete $reports/eco_$name.rpt
}

if {![file exists $start]} { error "eco: no start database $start" }
read_db $start
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Place, master and orientation of every cell, and the pins of every signal net
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Layers and capacity, as at routing
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer share} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $share
}

# Fill cells of the start, which give way to the new cells and are placed again at the end
proc filler_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
set fillers_before [filler_places]

# Wire length of every start net, against which a detour is judged
set start_lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set start_lengths [$net getName] [[$net getWire] getLength]
}

# Extract the layout and read it into the timer at each corner, with the final step's rules and
# capacitance scales
define_process_corner -ext_model_index 0 nominal
proc read_extraction {} {
    set spef $::results/8_final.spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $spef]
        set text [read $file]
        close $file
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "eco: no capacitance unit in $spef" }
        set file [open $::results/8_final_$corner.spef w]
        puts -nonewline $file $text
        close $file
        read_spef -corner $corner $::results/8_final_$corner.spef
    }
}

# Make the change in every lane and in the identity register
remove_fillers
set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental
set eco_cells {}
set eco_edge_cells {}
foreach lane $eco(lanes) {
    change_lane $lane
}
change_identity
puts "eco: [llength $eco_cells] cells added by the change; corrections by form: $eco_forms"

# Start each gate that sits at a pin of the start at the centre of the pins that it drives and
# is driven by, and every other gate of a lane at the centre of that lane's pin gates, so that
# the nets inside the change stay short
proc neighbour_places {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [string match "eco2_*" [$cell getName]]} continue
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            lassign [$other getAvgXY] found x y
            if {$found} { lappend points $x $y }
        }
    }
    return $points
}
proc unit_of {inst} {
    regexp {^eco2_([a-z]+[0-9]*)_} [$inst getName] -> unit
    return $unit
}
set centres {}
foreach inst [concat $eco_edge_cells [dict keys $eco_companions]] {
    if {[dict exists $eco_companions $inst]} {
        $inst setLocation {*}[[dict get $eco_companions $inst] getLocation]
        $inst setPlacementStatus PLACED
        continue
    }
    set points [neighbour_places $inst]
    if {[llength $points] == 0} { error "eco: [$inst getName] has no placed neighbour" }
    set sum_x 0
    set sum_y 0
    foreach {x y} $points {
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $points] / 2}]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend centres [unit_of $inst] $x $y
}
foreach inst $eco_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set points [dict get $centres [unit_of $inst]]
    set sum_x 0
    set sum_y 0
    foreach {x y} $points {
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $points] / 2}]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}

# Move every inner gate of the change to the weighted centre of the pins that its nets reach,
# a few rounds over all of them at once, so that each gate settles between the registers and pins
# it joins rather than at its lane's centre. A net of n pins weighs 1/(n-1) for each of them.
# After a legalization each gate is also drawn to the place that it got, with the anchor weight,
# so that the next pass keeps the gates where there is room.
set edge_names [lmap inst [concat $eco_edge_cells [dict keys $eco_companions]] {$inst getName}]
set inner {}
set neighbours {}
foreach inst $eco_cells {
    if {[$inst getName] in $edge_names} continue
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed_weight 0.0
    set movable {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $others] == 0} continue
        set weight [expr {1.0 / [llength $others]}]
        foreach other $others {
            set cell [$other getInst]
            if {[string match "eco2_*" [$cell getName]]} {
                lappend movable $cell $weight
            } else {
                lassign [$other getAvgXY] found x y
                if {!$found} { lassign [$cell getLocation] x y }
                set fixed_x [expr {$fixed_x + $weight * $x}]
                set fixed_y [expr {$fixed_y + $weight * $y}]
                set fixed_weight [expr {$fixed_weight + $weight}]
            }
        }
    }
    lappend inner $inst
    dict set neighbours $inst [list $fixed_x $fixed_y $fixed_weight $movable]
}
proc settle_inner {anchor} {
    set anchors {}
    foreach inst $::inner {
        dict set anchors $inst [$inst getLocation]
    }
    for {set round 0} {$round < $::eco(settle_rounds)} {incr round} {
        set moves {}
        foreach inst $::inner {
            lassign [dict get $::neighbours $inst] sum_x sum_y weight movable
            lassign [dict get $anchors $inst] x y
            set sum_x [expr {$sum_x + $anchor * $x}]
            set sum_y [expr {$sum_y + $anchor * $y}]
            set weight [expr {$weight + $anchor}]
            foreach {cell share} $movable {
                lassign [$cell getLocation] x y
                set sum_x [expr {$sum_x + $share * $x}]
                set sum_y [expr {$sum_y + $share * $y}]
                set weight [expr {$weight + $share}]
            }
            if {$weight > 0} { lappend moves $inst [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}] }
        }
        foreach {inst x y} $moves {
            $inst setLocation $x $y
        }
    }
}
settle_inner 0.0
puts "eco: [llength $inner] inner gates settled in $eco(settle_rounds) rounds"

# Put back any start cell that repair moved, so that legalization fits the new cells around it
proc restore_start_cells {} {
    set restored 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::places_before $name]} continue
        lassign [dict get $::places_before $name] master x y orient
        if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq [list $master $x $y $orient]} continue
        if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
    return $restored
}

# Put the gates that sit at pins of the start into the fence that holds them. Every other new cell
# stays out of the fences, which the flow sized for the units' own cells and which the change
# would otherwise fill past the plan's 65 %; legalization takes it to the open part of its plan
# region, which the flow leaves for gates shared between units and for buffers.
proc join_edge_fences {} {
    set fences {}
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    set joined 0
    foreach inst [concat $::eco_edge_cells [dict keys $::eco_companions]] {
        if {[$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

# Legalize the new cells into free sites, with every start cell locked
proc legalize_new_cells {} {
    puts "eco: [join_edge_fences] new cells at pins joined their fences"
    set locked {}
    set wanted {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::places_before [$inst getName]]} {
            lappend locked $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend wanted $inst {*}[$inst getLocation]
        }
    }

    detailed_placement
    check_placement -verbose
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }

    # Report how far legalization took the new cells from where they were put
    set far 0
    set worst 0.0
    foreach {inst x y} $wanted {
        lassign [$inst getLocation] nx ny
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]
        if {$distance > 50} { incr far }
        set worst [expr {max($worst, $distance)}]
    }
    puts "eco: [expr {[llength $wanted] / 3}] new cells legalized, $far of them over 50 um from where they were put, at most [format %.0f $worst] um"
}
legalize_new_cells
for {set pass 2} {$pass <= $eco(place_passes)} {incr pass} {
    settle_inner $eco(anchor_weight)
    legalize_new_cells
}

# Ends that miss setup on a path with no new cell
proc start_only_ends {} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
        set new 0
        foreach point [get_property $path points] {
            if {[string match "eco2_*" [get_full_name [get_property $point pin]]]} { set new 1; break }
        }
        if {!$new} { lappend ends [get_property $path endpoint] }
    }
    return $ends
}

# Repair the changed paths: size and buffer the new cells and the nets that they drive, with
# every cell and net of the start held as it is and where it is, then legalize what repair
# added. Repair that buffered start nets, or sized start cells where they stand, took more
# time from the earlier releases' paths than it gave back, and sizing left start cells
# overlapping.
proc repair_changed_paths {when} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::places_before [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    foreach net [$::block getNets] {
        if {[dict exists $::pins_before [$net getName]]} { $net setDoNotTouch 1 }
    }
    foreach inst $::eco_fixed_size {
        $inst setDoNotTouch 1
    }
    puts "eco: $when, before repair, setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

    # Keep from repair the ends whose worst path holds no new cell, which it cannot mend: it
    # takes back all its work where such an end stays the worst
    set unmendable [start_only_ends]
    if {[llength $unmendable]} { set_false_path -to $unmendable }
    repair_design -slew_margin $::eco(slew_margin) -cap_margin $::eco(slew_margin)
    repair_timing -setup -setup_margin $::eco(setup_margin)
    repair_timing -hold -setup_margin $::eco(setup_margin) -hold_margin $::eco(hold_margin)
    if {[llength $unmendable]} { unset_path_exceptions -to $unmendable }
    puts "eco: $when, after repair, setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]],\
          [llength $unmendable] ends with no new cell on their worst path kept from repair"
    puts "eco: $when, [restore_start_cells] start cells that repair moved put back"
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    foreach inst [$::block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$::block getNets] {
        $net setDoNotTouch 0
    }
    legalize_new_cells
}
estimate_parasitics -placement
repair_changed_paths "at placement"

# Destroy the wires of every net whose pins changed or whose cells moved since a reference, and
# route those nets again
proc route_changed_nets {pins_reference places_reference} {
    set pins_now [net_pins]
    set places_now [cell_places]
    set changed {}
    dict for {name pins} $pins_now {
        set net [$::block findNet $name]
        set touched [expr {![dict exists $pins_reference $name] || $pins ne [dict get $pins_reference $name]}]
        foreach iterm [$net getITerms] {
            if {$touched} break
            set cell [[$iterm getInst] getName]
            set touched [expr {![dict exists $places_reference $cell] || [dict get $places_now $cell] ne [dict get $places_reference $cell]}]
        }
        if {!$touched} continue
        lappend changed $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [llength $changed] nets to route"
    global_route -end_incremental
    detailed_route_clean

    # The router makes way for the new wires by taking some start nets round about. Route those
    # again now that the new wires are in, which finds most of them a shorter way.
    global_route -start_incremental
    set detoured [detoured_nets]
    foreach name $detoured {
        odb::dbWire_destroy [[$::block findNet $name] getWire]
    }
    puts "eco: [llength $detoured] start nets that the router took round about routed again"
    global_route -end_incremental
    detailed_route_clean
    return [lsort -unique [concat $changed $detoured]]
}

# Route, and route again where the router left a violation, which it then repairs on its own
proc detailed_route_clean {} {
    for {set pass 1} {$pass <= $::eco(route_passes)} {incr pass} {
        file delete $::reports/eco_drc.rpt
        detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter $::route(iterations) -verbose 1
        if {![file exists $::reports/eco_drc.rpt]} { error "eco: the router wrote no report $::reports/eco_drc.rpt" }
        set file [open $::reports/eco_drc.rpt]
        set violations [regexp -all -line {^violation type} [read $file]]
        close $file
        puts "eco: router pass $pass, violations $violations"
        if {$violations == 0} return
    }
    error "eco: $violations router violations left in $::reports/eco_drc.rpt"
}

# Start nets whose wire is now longer than at the start by a share and a length of the settings
proc detoured_nets {} {
    set found {}
    dict for {name length} $::start_lengths {
        set wire [[$::block findNet $name] getWire]
        if {$wire eq "NULL"} continue
        set now [$wire getLength]
        if {$now > $length * (1.0 + $::eco(detour_share)) && $now > $length + $::eco(detour_dbu)} { lappend found $name }
    }
    return $found
}

# Route the changed nets, and repair once more on the extracted wires where a changed path misses
set rerouted [route_changed_nets $pins_before $places_before]
read_extraction
for {set round 1} {$round <= $eco(rounds) && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0)} {incr round} {
    set pins_routed [net_pins]
    set places_routed [cell_places]
    global_route -start_incremental
    repair_changed_paths "round $round on extracted wires"
    set rerouted [lsort -unique [concat $rerouted [route_changed_nets $pins_routed $places_routed]]]
    read_extraction
}

# Where an earlier release's path with no new cell on it still misses, the new wires beside its
# nets have slowed it. Size up, where they stand (same origin and orientation), its gates that
# drive long wires, where the row and fence have room for the larger cell, then route their nets
# again.
proc fits_where_it_stands {inst} {
    set box [$inst getBBox]
    set in_row 0
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} { set in_row 1 }
    }
    if {!$in_row} { return 0 }
    foreach other [dict get $::row_cells [$box yMin]] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} { return 0 }
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set inside 0
        foreach fence [[$group getRegion] getBoundaries] {
            if {[$fence xMin] <= [$box xMin] && [$box xMax] <= [$fence xMax] && [$fence yMin] <= [$box yMin] && [$box yMax] <= [$fence yMax]} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    return 1
}
proc index_rows {} {
    set ::row_cells {}
    foreach inst [$::block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL}} continue
        dict lappend ::row_cells [[$inst getBBox] yMin] $inst
    }
}
# Size up a start gate where it stands, to the next size that fits; 1 if it was sized
proc size_up {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv|and|or|nand|nor|xor|xnor|mux|a2|o2)[a-z0-9]*_)([0-9]+)$} $master -> stem size]} { return 0 }
    set location [$inst getLocation]
    foreach larger [lmap step {2 4 8} {expr {$step > $size ? "$stem$step" : [continue]}}] {
        set candidate [[ord::get_db] findMaster $larger]
        if {$candidate eq "NULL"} continue
        $inst swapMaster $candidate
        $inst setLocation {*}$location
        if {[fits_where_it_stands $inst]} { return 1 }
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setLocation {*}$location
    }
    return 0
}
proc size_up_start_paths {} {
    index_rows
    set sized 0
    foreach end [start_only_ends] {
        set path [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [$::block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL" || ![dict exists $::places_before [$inst getName]]} continue
            set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
            if {[[$net getWire] getLength] < $::eco(size_wire_dbu)} continue
            incr sized [size_up $inst]
        }
    }
    return $sized
}

# Start nets that the change's wires slowed to within the margin of the slew limit: the worst
# slew at a pin of the net against the settings' figure, the lower one at an SRAM pin
proc slow_start_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $::pins_before [$net getName]]} continue
        set driver ""
        set over 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set inst [$iterm getInst]
            set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {![string is double -strict $slew]} continue
            set limit [expr {[[$inst getMaster] getType] eq "BLOCK" ? $::eco(macro_slew) : $::eco(start_slew)}]
            if {$slew > $limit} { set over 1 }
        }
        if {$over && $driver ne "" && ![regexp {^clk} [$driver getName]]} { lappend found $net $driver }
    }
    return $found
}

# Mend each such net: size its driver up where it stands if that is a start gate and the row and
# fence have room, else put a buffer of the change halfway between the driver and its loads,
# which then drives them
proc mend_slow_nets {} {
    index_rows
    set sized 0
    set split 0
    foreach {net driver} [slow_start_nets] {
        if {[dict exists $::places_before [$driver getName]] && [size_up $driver]} {
            incr sized
            continue
        }
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found driver_x driver_y
                if {!$found} { lassign [$driver getLocation] driver_x driver_y }
                continue
            }
            lappend loads $iterm
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $loads]
        set name "eco2_slew_split[incr ::eco_splits]"
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::eco(split_buffer)] $name]
        set output [odb::dbNet_create $::block ${name}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {round(($driver_x + $sum_x / $count) / 2.0)}] [expr {round(($driver_y + $sum_y / $count) / 2.0)}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    return [list $sized $split]
}
set eco_splits 0
set pins_routed [net_pins]
set places_routed [cell_places]
global_route -start_incremental
lassign [mend_slow_nets] sized split
puts "eco: start nets near the slew limit: $sized drivers sized up where they stand, $split nets split by a buffer"
if {$split} { legalize_new_cells }
check_placement -verbose
set rerouted [lsort -unique [concat $rerouted [route_changed_nets $pins_routed $places_routed]]]
read_extraction
puts "eco: after mending slow nets, setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]],\
      [expr {[llength [slow_start_nets]] / 2}] start nets still near the slew limit"

# Then size up the gates of earlier releases' paths that still miss, as above
for {set round 1} {$round <= $eco(size_rounds) && [sta::worst_slack -max] < 0} {incr round} {
    set pins_routed [net_pins]
    set places_routed [cell_places]
    global_route -start_incremental
    puts "eco: sizing round $round, setup [format %.3f [sta::worst_slack -max]], [size_up_start_paths] start gates sized up where they stand"
    check_placement -verbose
    set rerouted [lsort -unique [concat $rerouted [route_changed_nets $pins_routed $places_routed]]]
    read_extraction
}

# Trunk nets that the router narrowed. Routing beside a trunk, the router may take up a stretch
# of it and lay it again at the default width, far from any pin, which the trunk rule does not
# allow (Release 1.1's clock trunks on Metal4 and Metal5). Such a trunk routed again alone
# takes its rule's width again. A narrow piece counts here where it lies on the clock layers
# farther than the settings' reach from every pin of its net.
proc narrowed_trunks {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {round($::route(trunk_width) * $units)}]
    set reach [expr {round($::eco(trunk_reach) * $units)}]
    set layers [split [string map {- " "} $::route(clock_layers)]]
    set found {}
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        set narrowed 0
        while {!$narrowed && [$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
            if {min([$shape getDX], [$shape getDY]) >= $width} continue
            set far 1
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                set gap [expr {max($x0 - [$shape xMax], [$shape xMin] - $x1, $y0 - [$shape yMax], [$shape yMin] - $y1, 0)}]
                if {$gap <= $reach} { set far 0; break }
            }
            set narrowed $far
        }
        if {$narrowed} { lappend found $net }
    }
    return $found
}
for {set round 1} {$round <= $eco(trunk_rounds)} {incr round} {
    set narrowed [narrowed_trunks]
    puts "eco: trunk round $round, [llength $narrowed] trunk nets narrowed by the router"
    if {![llength $narrowed]} break
    global_route -start_incremental
    foreach net $narrowed {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
    }
    global_route -end_incremental
    detailed_route_clean
}
set rerouted [lsort -unique $rerouted]
if {[llength [narrowed_trunks]]} { error "eco: [llength [narrowed_trunks]] trunk nets still narrowed by the router" }
read_extraction

# List the new, resized, moved and removed cells
set places_after [cell_places]
set changes {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        lappend changes [list new $name [lindex $place 0]]
    } elseif {[lrange $place 1 end] ne [lrange [dict get $places_before $name] 1 end]} {
        lappend changes [list moved $name [lindex $place 0]]
    } elseif {$place ne [dict get $places_before $name]} {
        lappend changes [list resized $name "[lindex [dict get $places_before $name] 0] to [lindex $place 0]"]
    }
}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        lappend changes [list removed $name [lindex $place 0]]
    }
}
set file [open $reports/eco_cells.rpt w]
puts $file [format "%-8s %-48s %s" Change Cell Master]
foreach change [lsort -index 0 [lsort -index 1 $changes]] {
    puts $file [format "%-8s %-48s %s" {*}$change]
}
close $file
set counts {new 0 resized 0 moved 0 removed 0}
foreach change $changes {
    dict incr counts [lindex $change 0]
}
puts "eco: changed cells [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]"
if {[dict get $counts moved] > 0 || [dict get $counts removed] > 0} { error "eco: start cells moved or removed" }

# List the nets that the change routed
set file [open $reports/eco_nets.rpt w]
puts $file "Nets routed by the change: [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $file $name
}
close $file
puts "eco: [llength $rerouted] nets routed by the change"
check_antennas -report_file $reports/eco_antenna.rpt

# Fill the rows again and join the new cells to the supplies
filler_placement $route(fillers)
global_connect
check_placement -verbose
set fillers_after [filler_places]
set fill_removed 0
dict for {name place} $fillers_before {
    if {![dict exists $fillers_after $name] || [dict get $fillers_after $name] ne $place} { incr fill_removed }
}
set fill_added 0
dict for {name place} $fillers_after {
    if {![dict exists $fillers_before $name] || [dict get $fillers_before $name] ne $place} { incr fill_added }
}
puts "eco: fill cells $fill_removed removed and $fill_added added around the new cells"

# Write the database under the final step's names, so that the views and checks read it as they
# read the earlier releases'
write_db $results/8_final.odb
write_def $results/8_final.def

# Time the final layout at each corner, as the final step does
read_extraction
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $reports/eco_hold.rpt

# Slack of every register and bank pin that the change reaches
set file [open $reports/eco_paths.rpt w]
puts $file [format "%-64s %9s %9s" Pin Setup Hold]
set worst_setup 1e9
set worst_hold 1e9
foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[string match "eco2_*" [$cell getName]] || [$load isOutputSignal]} continue
            set pin [get_pins "[$cell getName]/[[$load getMTerm] getName]"]
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            puts $file [format "%-64s %9.3f %9.3f" "[$cell getName]/[[$load getMTerm] getName]" $setup $hold]
            set worst_setup [expr {min($worst_setup, $setup)}]
            set worst_hold [expr {min($worst_hold, $hold)}]
        }
    }
}
close $file
puts "eco: changed pins worst setup slack [format %.3f $worst_setup] worst hold slack [format %.3f $worst_hold]"
foreach {kind side} {setup max hold min} {
    puts "eco: $kind worst slack [format %.3f [sta::worst_slack -$side]] total negative slack [format %.3f [sta::total_negative_slack -$side]]"
}
# The flow's extraction reads these paths up to about 0.1 ns slower than sign-off's, whose slack
# check judges the layout; the figures above are for reading, not a verdict
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    puts "eco: negative slack on the flow's extraction, for sign-off's slack check to judge"
}
