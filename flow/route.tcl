# Routing

source flow/kit.tcl
source flow/settings/route.tcl
source flow/plan.tcl
source flow/settings/floorplan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/6_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Layers and capacity
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer share} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $share
}

# Find the trunks, every clock net that feeds a buffer, inverter or clock gate
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL"} continue
        lappend trunk_nets $net
        break
    }
}

# Put the trunks on a rule of their own for routing. At the tree stage's double spacing the router
# narrows a trunk beside the grid's short Metal5 pads, so this rule keeps the layers' own spacing.
set trunk_span [string map {- :} $route(clock_layers)]
create_ndr -name $route(trunk_rule) -width [list $trunk_span $route(trunk_width)] \
    -spacing [list $trunk_span $route(trunk_space)]
set rule [$block findNonDefaultRule $route(trunk_rule)]
foreach net $trunk_nets { $net setNonDefaultRule $rule }

# Hold the trunks to the clock layers. The capture roots reach a macro's clock pin, so the clock
# range above leaves them on the signal layers, and the detailed router does not keep that range.
if {[info exists ::env(FLOW_HOOK_ROUTE)]} { source $::env(FLOW_HOOK_ROUTE) }
puts "route: [llength $trunk_nets] trunk nets on $route(trunk_rule)"

# Diodes at the macros' pins whose gates lie above the pin's layer. The macro's abstract puts
# the gates of three address pins on Metal3, so the flow's antenna check counts no Metal2 wire
# against them, while a check that takes the gate at the pin itself does (sign-off read 224.86 on
# one such net). A diode beside each of these pins protects the gate under either reading.
set diode_master [[ord::get_db] findMaster $route(diode_cell)]
if {$diode_master eq "NULL"} { error "route: no diode cell $route(diode_cell)" }
set halo [ord::microns_to_dbu [expr {$floorplan(halo) + $route(diode_gap)}]]
set diodes 0
foreach macro [lsort -command compare_names [macro_instances]] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        # Tied pins keep their tie cell beside them on a net that repair may not touch
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
        set mterm [$iterm getMTerm]
        set model [$mterm getDefaultAntennaModel]
        if {$model eq "NULL"} continue
        set pin_level 99
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL"} { set pin_level [expr {min($pin_level, [$layer getRoutingLevel])}] }
            }
        }
        set above 0
        foreach pair [$model getGateArea] {
            if {[[lindex $pair 1] getRoutingLevel] > $pin_level} { set above 1 }
        }
        if {!$above} continue
        # Beside the pin, outside the halo on the macro's side that the pin lies on
        lassign [$iterm getAvgXY] found x y
        set sides [list [expr {$x - [$box xMin]}] W [expr {[$box xMax] - $x}] E \
            [expr {$y - [$box yMin]}] S [expr {[$box yMax] - $y}] N]
        set side [lindex [lsort -stride 2 -index 0 -integer $sides] 1]
        switch $side {
            W { set x [expr {[$box xMin] - $halo - [$diode_master getWidth]}] }
            E { set x [expr {[$box xMax] + $halo}] }
            S { set y [expr {[$box yMin] - $halo - [$diode_master getHeight]}] }
            N { set y [expr {[$box yMax] + $halo}] }
        }
        # No brackets in the name, which netlists and parasitics would read as a bus bit
        set diode_name "[$macro getName]_diode_[string map {\[ _ \] {}} [$mterm getName]]"
        set diode [odb::dbInst_create [ord::get_db_block] $diode_master $diode_name]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "route: $diodes diodes at macro pins whose gates lie above the pin's layer, [join_fences] joined their fences"
detailed_placement
global_connect

# Global route
global_route -congestion_iterations 50 -congestion_report_file $reports/7_route_congestion.rpt

# Repair against the global routes. A net between two bands detours through a channel, since
# the macros block vertical routing, so slew is repaired again before setup and hold.
# The rows must still be free of fillers here, or hold repair finds no room for delay cells.
estimate_parasitics -global_routing
puts "route: global setup worst slack [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route(hold_margin)
puts "route: [join_fences] repair buffers joined their fences"
detailed_placement
check_placement -verbose
global_route -end_incremental

# Protect gates from antenna charge
repair_antennas -ratio_margin $route(antenna_margin)
global_route -start_incremental
join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $reports/7_global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock > $reports/7_global_route_hold.rpt
puts "route: repaired setup worst slack [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"

# Fill the rows once every cell is in, so that the router sees the fillers
filler_placement $route(fillers)
global_connect

# Detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $route(iterations) -verbose 1

# Nets that the router's report names in a violation
proc violating_nets {report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
    }
    close $file
    dict keys $names
}

# Bring each trunk's pin access within the trunk rule's reach: move the cell at a long stub under
# the trunk's drop, reroute the nets of every cell that moved, and look again
source flow/trunk_access.tcl
set trunk_layer_names [split $trunk_span :]
for {set round 1} {$round <= $route(trunk_rounds)} {incr round} {
    set ruled {}
    foreach net [$block getNets] { if {[$net getNonDefaultRule] eq $rule} { lappend ruled $net } }
    set stubs [trunk_stubs $ruled $trunk_layer_names $route(trunk_width) $route(trunk_reach)]
    puts "route: trunk round $round, [dict size $stubs] pins reached by stubs over $route(trunk_reach) um"
    if {![dict size $stubs]} break
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
    global_route -start_incremental
    # The moved cells hold their new places while the legalizer moves their neighbours aside
    set aligned [trunk_align $stubs $route(trunk_shift)]
    foreach inst $aligned { $inst setPlacementStatus FIRM }
    detailed_placement
    foreach inst $aligned { $inst setPlacementStatus PLACED }
    set touched 0
    foreach inst [$block getInsts] {
        if {[$inst getLocation] eq [dict get $before [$inst getName]]} continue
        incr touched
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "route: trunk round $round, [llength $aligned] cells moved under their trunk's drop, $touched cells moved in all"
    filler_placement $route(fillers)
    global_connect
    detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $route(iterations) -verbose 1
}

# Route each trunk net that a stub still reaches again on its own, with the cells where they
# stand. From the second round, a stub on a net of two cells, such as the net from a delay buffer
# to its leaf buffer, moves the cell at the stub beside the other one, so that the whole net lies
# within the pins' reach. A net of a clock port keeps its stub at the port.
for {set round 1} {$round <= $route(trunk_alone_rounds)} {incr round} {
    set ruled {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $rule && ![llength [$net getBTerms]]} { lappend ruled $net }
    }
    set stubs [trunk_stubs $ruled $trunk_layer_names $route(trunk_width) $route(trunk_reach)]
    set names [lsort -unique [lmap term [dict keys $stubs] { [$term getNet] getName }]]
    puts "route: trunk alone round $round, [llength $names] trunk nets with stubs over $route(trunk_reach) um"
    if {![llength $names]} break
    remove_fillers
    global_route -start_incremental
    set joined {}
    if {$round > 1} {
        foreach term [dict keys $stubs] {
            set inst [$term getInst]
            set others [lsearch -all -inline -not -exact [lmap pin [[$term getNet] getITerms] { $pin getInst }] $inst]
            if {[llength $others] != 1 || [$inst isFixed] || $inst in $joined} continue
            set other [lindex $others 0]
            set box [$other getBBox]
            set width [[$inst getMaster] getWidth]
            $inst setOrient [$other getOrient]
            $inst setLocation [expr {[$box xMin] - $width}] [$box yMin]
            $inst setPlacementStatus FIRM
            lappend joined $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
            }
        }
        if {[llength $joined]} { detailed_placement }
        foreach inst $joined { $inst setPlacementStatus PLACED }
        puts "route: trunk alone round $round, [llength $joined] cells moved beside the other cell of their net"
    }
    foreach name [lsort -unique $names] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    filler_placement $route(fillers)
    global_connect
    detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $route(iterations) -verbose 1
}
# Repair the antenna violations that the detailed routes show and route again. Long east-west
# wires on Metal5 over the macros reach gates whose lower layers the global routes did not
# foresee. A net that the router leaves in a violation loses its wires, so that the next pass
# routes it afresh.
set antennas [check_antennas -report_file $reports/7_route_antenna.rpt]
set shorts [violating_nets $reports/7_route_drc.rpt]
for {set round 1} {($antennas > 0 || [llength $shorts]) && $round <= $route(repair_rounds)} {incr round} {
    remove_fillers
    if {$antennas > 0} { repair_antennas -ratio_margin $route(antenna_margin) }
    foreach name $shorts {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    join_fences
    detailed_placement
    filler_placement $route(fillers)
    global_connect
    detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $route(iterations) -verbose 1
    set antennas [check_antennas -report_file $reports/7_route_antenna.rpt]
    set shorts [violating_nets $reports/7_route_drc.rpt]
    puts "route: repair round $round, $antennas antenna nets and [llength $shorts] nets in router violations left"
}

# The nets rerouted above for a violation can come back with a stub. Route again, on their own,
# the trunk nets that a stub reaches and the nets that the router names in a violation, and repair
# the antenna violations, until none is left. From the second round the cell at a stub moves as
# well: beside the other cell on a net of two cells, such as the net from a delay buffer to its
# leaf buffer, and under its trunk's drop on a net of more cells. A net of a clock port keeps its
# stub at the port, which is the port's own pin access.
set antennas [check_antennas -report_file $reports/7_route_antenna.rpt]
for {set round 1} {$round <= $route(close_rounds)} {incr round} {
    set ruled {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $rule && ![llength [$net getBTerms]]} { lappend ruled $net }
    }
    set stubs [trunk_stubs $ruled $trunk_layer_names $route(trunk_width) $route(trunk_reach)]
    set trunks [lsort -unique [lmap term [dict keys $stubs] { [$term getNet] getName }]]
    set shorts [violating_nets $reports/7_route_drc.rpt]
    puts "route: closing round $round, [llength $trunks] trunk nets with stubs over $route(trunk_reach) um,\
        $antennas antenna nets, [llength $shorts] nets in router violations"
    if {![llength $trunks] && $antennas == 0 && ![llength $shorts]} break
    remove_fillers
    if {$antennas > 0} { repair_antennas -ratio_margin $route(antenna_margin) }
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
    global_route -start_incremental

    # Move the cells at the stubs
    set joined {}
    set drops [dict create]
    if {$round > 1} {
        dict for {term boxes} $stubs {
            set inst [$term getInst]
            set others [lsearch -all -inline -not -exact [lmap pin [[$term getNet] getITerms] { $pin getInst }] $inst]
            if {[llength $others] != 1} {
                dict set drops $term $boxes
                continue
            }
            if {[$inst isFixed] || $inst in $joined} continue
            set other [lindex $others 0]
            set box [$other getBBox]
            $inst setOrient [$other getOrient]
            $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [$box yMin]
            lappend joined $inst
        }
        set aligned [trunk_align $drops $route(trunk_shift)]
        set moved [concat $joined $aligned]
        foreach inst $moved { $inst setPlacementStatus FIRM }
        join_fences
        detailed_placement
        foreach inst $moved { $inst setPlacementStatus PLACED }
        puts "route: closing round $round, [llength $joined] cells moved beside the other cell of their net,\
            [llength $aligned] under their trunk's drop"
    } else {
        join_fences
        detailed_placement
    }

    # Take the wires off the nets to route again
    set names [concat $trunks $shorts]
    foreach inst [$block getInsts] {
        if {[$inst getLocation] eq [dict get $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
        }
    }
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    filler_placement $route(fillers)
    global_connect
    detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $route(iterations) -verbose 1
    set antennas [check_antennas -report_file $reports/7_route_antenna.rpt]
}
set ruled {}
foreach net [$block getNets] { if {[$net getNonDefaultRule] eq $rule} { lappend ruled $net } }
set stubs [trunk_stubs $ruled $trunk_layer_names $route(trunk_width) $route(trunk_reach)]
set at_ports [llength [lsearch -all [lmap term [dict keys $stubs] { llength [[$term getNet] getBTerms] }] {[1-9]*}]]
puts "route: [dict size $stubs] pins left with trunk stubs over $route(trunk_reach) um, $at_ports of them on clock port nets,\
    $antennas antenna nets and [llength [violating_nets $reports/7_route_drc.rpt]] nets in router violations"

write_db $results/7_route.odb
write_def $results/7_route.def
