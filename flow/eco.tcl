# Timing ECO

source flow/kit.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $eco(threads)

# Clear an earlier run's reports, so that none is taken for this run's
foreach name {before_setup before_hold after_setup after_hold drc antenna cells} {
    file delete $reports/7_eco_$name.rpt
}

if {![file exists $results/7_route.odb]} { error "eco: no routed database $results/7_route.odb" }
read_db $results/7_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Extract the layout and read it into the timer at each corner, with the final step's rules
# and capacitance scales
define_process_corner -ext_model_index 0 nominal
proc read_extraction {} {
    set spef $::results/7_eco.spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $spef]
        set text [read $file]
        close $file
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "eco: no capacitance unit in $spef" }
        set file [open $::results/7_eco_$corner.spef w]
        puts -nonewline $file $text
        close $file
        read_spef -corner $corner $::results/7_eco_$corner.spef
    }
}

# Report setup at the slow corner and hold at the fast one. The log lines take the worst
# slack over both corners, as the final step's do.
proc report_slack {when} {
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $::reports/7_eco_${when}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock > $::reports/7_eco_${when}_hold.rpt
    foreach {kind side} {setup max hold min} {
        puts "eco: $when $kind worst slack [format %.3f [sta::worst_slack -$side]] total negative slack [format %.3f [sta::total_negative_slack -$side]]"
    }
}

read_extraction
report_slack before

# Count the pins over their slew limit. The capacitance count is left out: the only pins over
# their limit are the SRAMs' data outputs, whose Liberty limit lies below the one capture flop
# placed at each of them.
set slews [sta::max_slew_violation_count]
puts "eco: before $slews pins over their slew limit"

# Keep the routed layout when both sides meet their margins and no pin is over a limit
if {[sta::worst_slack -max] >= $eco(setup_margin) && [sta::worst_slack -min] >= $eco(hold_margin) && $slews == 0} {
    puts "eco: nothing to repair at a setup margin of $eco(setup_margin) ns and a hold margin of $eco(hold_margin) ns, routed layout kept"
    set file [open $reports/7_eco_cells.rpt w]
    puts $file "No cell changed: setup and hold met their margins before repair."
    close $file

    # Copy the routed database as it is. The copy keeps the routed database's time, which
    # make would take as out of date, so it gets the time of this run.
    file copy -force $results/7_route.odb $results/7_eco.odb
    file mtime $results/7_eco.odb [clock seconds]
    write_def $results/7_eco.def
    exit
}

# Record every cell's place and every net's pins
set block [ord::get_db_block]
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

# Repair setup, then hold, on the extracted wires
remove_fillers
set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental
if {$slews > 0} { repair_design }
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin)
puts "eco: [join_fences] repair cells joined their fences"

# Legalize the new and resized cells, and any that repair moved. Every other cell is locked
# while the placer runs, and placed again after it.
set places_repaired [cell_places]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $places_before $name] || [dict get $places_repaired $name] ne [dict get $places_before $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# List the new, resized, moved and removed cells
set places_after [cell_places]
set changes {}
dict for {name place} $places_after {
    set master [lindex $place 0]
    if {![dict exists $places_before $name]} {
        lappend changes [list new $name $master]
    } elseif {$place ne [dict get $places_before $name]} {
        set old_master [lindex [dict get $places_before $name] 0]
        if {$master ne $old_master} {
            lappend changes [list resized $name "$old_master to $master"]
        } else {
            lappend changes [list moved $name $master]
        }
    }
}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        lappend changes [list removed $name [lindex $place 0]]
    }
}
set file [open $reports/7_eco_cells.rpt w]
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

# Destroy the wires of nets whose pins changed, or whose cells changed or moved
set pins_after [net_pins]
set rewired 0
dict for {name pins} $pins_after {
    set net [$block findNet $name]
    set touched [expr {![dict exists $pins_before $name] || $pins ne [dict get $pins_before $name]}]
    foreach iterm [$net getITerms] {
        if {$touched} break
        set cell [[$iterm getInst] getName]
        set touched [expr {[dict get $places_after $cell] ne [dict get $places_before $cell]}]
    }
    if {!$touched || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
}
puts "eco: wires of $rewired nets destroyed"

# Route the changed nets again
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $route(iterations) -verbose 1
if {![file exists $reports/7_eco_drc.rpt]} { error "eco: the router wrote no report $reports/7_eco_drc.rpt" }
set file [open $reports/7_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco: router violations $violations"
if {$violations > 0} { error "eco: $violations router violations left in $reports/7_eco_drc.rpt" }
check_antennas -report_file $reports/7_eco_antenna.rpt

# Fill the rows again and join the new cells to the supplies
filler_placement $route(fillers)
global_connect

# Write the database and DEF ahead of extraction, as the final step does
write_db $results/7_eco.odb
write_def $results/7_eco.def

read_extraction
report_slack after
foreach {kind side} {setup max hold min} {
    if {[sta::worst_slack -$side] < $eco(${kind}_margin)} {
        puts "eco: $kind margin of $eco(${kind}_margin) ns not reached"
    }
}
puts "eco: after [sta::max_slew_violation_count] pins over their slew limit"
