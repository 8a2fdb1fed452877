# Placement reports

set summary [open $reports/5_place_summary.rpt w]
estimate_parasitics -placement

# Path groups for the report
set macros [lsort -command compare_names [macro_instances]]
set macro_cells [get_cells [lmap inst $macros { $inst getName }]]
set registers [get_cells -quiet [lmap cell [all_registers -cells -edge_triggered] {
    expr {[get_property $cell ref_name] eq $macro_master ? [continue] : [get_full_name $cell]}
}]]
group_path -name macro_read -from $macro_cells
group_path -name macro_write -to $macro_cells
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name register -from $registers -to $registers

# Worst setup slack of a path set at the slow corner, with its end
proc worst_path {args} {
    set ends [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return [list none "" ""] }
    set end [lindex $ends 0]
    list [format %.3f [get_property $end slack]] \
         [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

puts $summary "Setup at the slow corner, ideal clocks, with scan, clock gates, OCV, long-life derate and uncertainty"
puts $summary ""
puts $summary [format "%-14s %9s  %s" group slack endpoint]
foreach group {register macro_read macro_write input output} {
    lassign [worst_path -path_group $group] slack from to
    puts $summary [format "%-14s %9s  %s" $group $slack $to]
}
puts $summary "worst slack [format %.3f [sta::worst_slack -max]]  total negative slack [format %.3f [sta::total_negative_slack -max]]"
puts $summary "worst hold slack [format %.3f [sta::worst_slack -min]]"

# Read capture of every macro, A_CLK to its capture flop
puts $summary ""
puts $summary [format "%-12s %9s  %s" bank read capture]
foreach inst $macros {
    lassign [worst_path -from [get_pins [$inst getName]/A_CLK]] slack from to
    puts $summary [format "%-12s %9s  %s" [bank_of [$inst getName]] $slack $to]
}

# Lane loop, read register to A_DIN
puts $summary ""
puts $summary [format "%-12s %9s  %s" bank loop start]
foreach inst $macros {
    if {![string match lane* [bank_of [$inst getName]]]} continue
    lassign [worst_path -from $registers -to [get_pins [$inst getName]/A_DIN*]] slack from to
    puts $summary [format "%-12s %9s  %s" [bank_of [$inst getName]] $slack $from]
}

# Cells and utilization
lassign [cell_areas] cell_area macro_area areas
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary ""
puts $summary "cells [expr {[llength $areas] / 2}]"
puts $summary "cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
puts $summary "utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"

# Density of each plan region
puts $summary ""
puts $summary [format "%-12s %8s" region density]
set over {}
foreach {name density} [region_densities $areas] {
    if {$density > $place(region_limit)} { lappend over $name }
    puts $summary [format "%-12s %7.1f%%" $name [expr {100 * $density}]]
}
puts $summary "regions over [expr {100 * $place(region_limit)}]%: [expr {[llength $over] ? $over : "none"}]"
close $summary

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $reports/5_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
