# Region density faults

source checks/views.tcl
source flow/settings/floorplan.tcl
source flow/plan.tcl
set output $::env(CHECK_BAD_DEF)
set expect [open $::env(CHECK_BAD_EXPECT) w]

# Crowd lane 1's region to 70% with cells from elsewhere
set found 0
foreach {name x0 y0 x1 y1} [plan_regions] {
    if {$name eq "lane1"} { set found 1; break }
}
if {!$found} { error "the plan has no region lane1" }
set wanted [expr {0.70 * ($x1 - $x0) * ($y1 - $y0)}]
set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
set moved 0.0
set count 0
foreach {inst area} [lindex [cell_areas] 2] {
    if {$moved >= $wanted} break
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setLocation $x $y
    set moved [expr {$moved + $area}]
    incr count
}
if {$moved < $wanted} { error "the layout has too few cells to crowd lane1" }
puts "utilization faults: $count cells moved into lane1"
puts $expect "utilization: FAIL region lane1"

close $expect
write_def $output
