# Outline at RTL freeze

# Sum the standard-cell area of the linked netlist, each flip-flop at the area of its scan twin,
# and the macro area
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan(twins) [$master getName]]} {
        set master [$db findMaster [dict get $scan(twins) [$master getName]]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a 3:2 core for the target utilization, on the site grid (one Metal2 pitch) and the rows
set core_area [expr {($cell_area + $macro_area) / $floorplan(freeze_utilization)}]
set core_width [expr {sqrt(1.5 * $core_area)}]
set core_height [expr {$core_width / 1.5}]
set core_width [format %.2f [expr {ceil($core_width / $floorplan(track_x)) * $floorplan(track_x)}]]
set core_height [format %.2f [expr {ceil($core_height / $floorplan(row_height)) * $floorplan(row_height)}]]

# Shrink the west zone and the channels in the plan's proportions to the width the columns leave
lassign $floorplan(plan) plan_width plan_west_zone plan_channel
set spare [expr {$core_width - 3 * $macro_width}]
set planned [expr {$plan_width - 3 * $macro_width}]
set west_zone [format %.2f [expr {$plan_west_zone * $spare / $planned}]]
set channel [format %.2f [expr {$plan_channel * $spare / $planned}]]

# Write the outline for every later step, which reads it through the floorplan settings
set file [open $results/outline.tcl w]
puts $file "# Outline at RTL freeze, written by flow/outline.tcl from [file tail $results]/1_synth.v"
puts $file "# cells [format %.0f $cell_area] um2 with scan flops, macros [format %.0f $macro_area] um2"
puts $file "set floorplan(core_width)  $core_width"
puts $file "set floorplan(core_height) $core_height"
puts $file "set floorplan(west_zone)   $west_zone"
puts $file "set floorplan(channel)     $channel"
close $file
source $results/outline.tcl

set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: outline at freeze, cells [format %.0f $cell_area] um2 with scan flops, macros [format %.0f $macro_area] um2"
puts "floorplan: core $core_width x $core_height um, [format %.1f $utilization]%, die\
      [format %.2f [expr {$core_width + 2 * $floorplan(margin)}]] x [format %.2f [expr {$core_height + 2 * $floorplan(margin)}]] um"
puts "floorplan: west zone $west_zone um, channels $channel um, east channel\
      [format %.2f [expr {$core_width - $west_zone - 3 * $macro_width - 2 * $channel}]] um, bands\
      [format %.2f [expr {($core_height - 5 * $macro_height - 2 * $floorplan(pair_gap)) / 3}]] um"
