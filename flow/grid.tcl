# Power grid

source flow/kit.tcl
source flow/settings/grid.tcl
set results $::env(FLOW_RESULTS)

read_db $results/2_floorplan.odb

# Supply connections of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 stripes, TopMetal2 straps as pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(tm1_width) -pitch $grid(tm1_pitch) \
    -offset $grid(tm1_offset) -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $grid(tm2_width) -pitch $grid(tm2_pitch) \
    -offset $grid(tm2_offset) -extend_to_boundary

# A turned macro's VDD! pins are short pieces along its pin edge, 38.8 um deep, and the stripes
# above miss that strip over some columns. Add a VDD stripe over the strip of each such column,
# clear of the stripes beside it.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set stripes {}
for {set x [expr {$core_x0 + $grid(tm1_offset)}]} {$x < [ord::dbu_to_microns [$core xMax]]} {set x [expr {$x + $grid(tm1_pitch) / 2.0}]} {
    lappend stripes $x
}
set vdd_centres [lmap {vss vdd} $stripes { if {$vdd eq ""} continue; set vdd }]
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
    if {[ord::dbu_to_microns $pin_x] > ($x0 + $x1) / 2} {
        set strip [list [expr {$x1 - $grid(vdd_strip)}] $x1]
    } else {
        set strip [list $x0 [expr {$x0 + $grid(vdd_strip)}]]
    }
    lassign $strip s0 s1
    set half [expr {$grid(tm1_width) / 2.0}]
    set covered 0
    foreach centre $vdd_centres { if {$centre - $half >= $s0 && $centre + $half <= $s1} { set covered 1 } }
    if {$covered || [dict exists $added $s0]} continue
    set best ""
    for {set centre [expr {$s0 + $half + 0.5}]} {$centre <= $s1 - $half - 0.5} {set centre [expr {$centre + 0.24}]} {
        set clear 1e9
        foreach other $stripes { set clear [expr {min($clear, abs($other - $centre) - $grid(tm1_width))}] }
        if {$best eq "" || $clear > [lindex $best 1]} { set best [list $centre $clear] }
    }
    lassign $best centre clear
    if {$clear < $grid(tm1_clearance)} { error "no room for a VDD stripe over the pin strip of [$inst getName]" }
    set centre [expr {round($centre / 0.24) * 0.24}]
    dict set added $s0 $centre
    add_pdn_stripe -grid core -layer TopMetal1 -width $grid(tm1_width) -pitch [expr {2 * ($x1 - $core_x0) + 1000}] \
        -offset [format %.2f [expr {$centre - $core_x0}]] -nets VDD
    puts "grid: VDD stripe at x [format %.2f $centre] um over the pin strip of [$inst getName]"
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid: the macros stand turned a quarter, so their supply pins run east-west on Metal4
# under the TopMetal1 stripes. Each pin joins every stripe that crosses it through a via stack
# with a Metal5 landing, which leaves Metal5 between the pins free for signals.
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}

pdngen

write_db $results/3_grid.odb
