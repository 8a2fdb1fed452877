# Layout with closed tracks off the cut lines

source flow/kit.tcl
set_thread_count 1
read_db $::env(BUDGET_GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Find the two macro rows and the west half of the core
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set spans [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
if {[dict size $spans] != 2} { error "budget faults: found [dict size $spans] macro rows, expected 2" }
lassign [lsort -integer [dict keys $spans]] south north
set west [$core xMin]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set depth [ord::microns_to_dbu 100]

# Close Metal2 and Metal4 over the west half of the south row with thin routing blockages, 100 um
# inside the row, where the row's middle line does not pass
set y [expr {$south + $depth}]
foreach name {Metal2 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $name] $west $y $middle [expr {$y + [ord::microns_to_dbu 1]}]
}
puts "budget faults: Metal2 and Metal4 blocked from x [ord::dbu_to_microns $west] to [ord::dbu_to_microns $middle] um at y [ord::dbu_to_microns $y] um"

# Close the same tracks of the north row with a line of supply vias, Metal1 to Metal2 and Metal3
# to Metal4, 100 um inside the row
set vias {}
foreach via [$block getVias] {
    if {[string match via1_2_4000_440_* [$via getName]] || [string match via3_4_4000_440_* [$via getName]]} { lappend vias $via }
}
if {[llength $vias] != 2} { error "budget faults: found [llength $vias] of the grid's two rail vias" }
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set y [expr {$north + $depth}]
set step [ord::microns_to_dbu 4.32]
set placed 0
for {set x [expr {$west + $step / 2}]} {$x < $middle} {incr x $step} {
    foreach via $vias { odb::dbSBox_create $swire $via $x $y STRIPE }
    incr placed
}
puts "budget faults: $placed supply via stacks from x [ord::dbu_to_microns $west] to [ord::dbu_to_microns $middle] um at y [ord::dbu_to_microns $y] um"
write_db $::env(BUDGET_BAD_ODB)
