# Placement

source flow/kit.tcl
source flow/settings/place.tcl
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

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place(density)

# Move each read-capture flop to its macro's A_DOUT pin, in the band the pins face.
# The read capture is the block's critical path and leaves no time for a wire or a buffer.
set moved 0
foreach {macro iterm flop} $captures {
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set height [[$flop getMaster] getHeight]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $height : [$box yMax]}]
    $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
    incr moved
}
puts "place: $moved read-capture flops moved to their pins"

# Repair slew, capacitance and fanout, which also builds the scan enable and reset trees
estimate_parasitics -placement
repair_design

# Legalise
detailed_placement -max_displacement $place(max_displacement)
improve_placement
check_placement -verbose

source flow/report_place.tcl

write_db $results/5_place.odb
write_def $results/5_place.def
