# Utilization and region density

source checks/views.tcl
source flow/settings/floorplan.tcl
source flow/plan.tcl

set stage $::env(CHECK_STAGE)
if {$stage ni {synthesis placed tree final}} { error "unknown stage '$stage'" }
puts "utilization: $layout, $stage"

# Count cells and macros over the core, with the flow's own area rule. At synthesis, the rule
# that sized the outline at RTL freeze: the synthesised netlist, each flip-flop at the area
# of its scan twin, before scan insertion adds its trees.
lassign [cell_areas] cell_area macro_area areas
if {$stage eq "synthesis"} {
    source flow/settings/scan.tcl
    set db [ord::get_db]
    set cell_area 0.0
    foreach {inst area} $areas {
        set master [[$inst getMaster] getName]
        if {[dict exists $scan(twins) $master]} {
            set twin [$db findMaster [dict get $scan(twins) $master]]
            set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cell_area <= 0.0 || $macro_area <= 0.0} { error "no standard cells or no macros in $layout" }
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}]]
set failed 0

# Hold the netlist to the outline's target, which was sized from the frozen netlist
set target 0.62
set tolerance 0.01
if {$stage eq "synthesis"} {
    if {abs($utilization - $target) > $tolerance} {
        puts [format "utilization: FAIL %.1f%% is more than %.0f point from the outline's %.0f%%" \
            [expr {100 * $utilization}] [expr {100 * $tolerance}] [expr {100 * $target}]]
        set failed 1
    }
}

# Hold every plan region to its density limit once the tree and repair are in
set region_limit 0.65
if {$stage in {tree final}} {
    set placed 0
    foreach {inst area} $areas { if {[$inst isPlaced]} { incr placed } }
    if {$placed * 2 != [llength $areas]} { error "[expr {[llength $areas] / 2 - $placed}] cells are not placed" }
    set worst 0.0
    foreach {name density} [region_densities $areas] {
        set verdict [expr {$density <= $region_limit ? "" : "FAIL "}]
        puts [format "utilization: %sregion %s %.1f%%" $verdict $name [expr {100 * $density}]]
        if {$verdict ne ""} { set failed 1 }
        set worst [expr {max($worst, $density)}]
    }
    puts [format "utilization: densest region %.1f%%, limit %.0f%%" [expr {100 * $worst}] [expr {100 * $region_limit}]]
}

if {$failed} {
    puts "utilization: FAIL"
    exit 1
}
puts "utilization: PASS"
