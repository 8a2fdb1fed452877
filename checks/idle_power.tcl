# Idle power of the standard cells

source checks/views.tcl
source checks/timing.tcl

set limit 0.15
set min_annotated 0.95
set scope $::env(CHECK_VCD_SCOPE)
set reports $::env(CHECK_REPORTS)
file mkdir $reports
puts "power: $layout, mode $mode, corner $corner, parasitics $parasitics"

# Read one run's activity and return the power of the standard cells, macros and pads left out
proc cell_power {run vcd} {
    global scope reports min_annotated
    if {![file exists $vcd]} { error "no $run activity at $vcd" }
    puts "power: reading the $run activity from $vcd"
    read_vcd -nets -scope $scope $vcd

    # Refuse a dump that leaves pins without activity
    report_activity_annotation > $reports/${run}_annotation.rpt
    set counts [dict create]
    set file [open $reports/${run}_annotation.rpt]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(vcd|unannotated)\s+(\d+)\s*$} $line -> source count]} { dict set counts $source $count }
    }
    close $file
    if {![dict exists $counts vcd] || ![dict exists $counts unannotated]} {
        error "no annotation counts in $reports/${run}_annotation.rpt"
    }
    set annotated [dict get $counts vcd]
    set total [expr {$annotated + [dict get $counts unannotated]}]
    set share [expr {double($annotated) / $total}]
    puts [format "power: %s activity on %d of %d pins (%.1f%%)" $run $annotated $total [expr {100 * $share}]]
    if {$share < $min_annotated} {
        error [format "the %s dump gives activity to only %.1f%% of the pins" $run [expr {100 * $share}]]
    }

    # Take the total of each group from the report
    report_power -format json -digits 6 > $reports/$run.json
    set file [open $reports/$run.json]
    set text [read $file]
    close $file
    set groups [dict create]
    foreach group {Total Macro Pad Sequential Combinational Clock} {
        if {![regexp [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group] $text -> value]} {
            error "no $group power in $reports/$run.json"
        }
        dict set groups $group total $value
    }
    set total [dict get $groups Total total]
    set cells [expr {$total - [dict get $groups Macro total] - [dict get $groups Pad total]}]
    puts [format "power: %s sequential %.3f mW, combinational %.3f mW, clock %.3f mW, macros %.3f mW" $run \
        [expr {1e3 * [dict get $groups Sequential total]}] [expr {1e3 * [dict get $groups Combinational total]}] \
        [expr {1e3 * [dict get $groups Clock total]}] [expr {1e3 * [dict get $groups Macro total]}]]
    puts [format "power: %s standard cells %.3f mW" $run [expr {1e3 * $cells}]]
    return $cells
}

# Compare the idle run with the workload
set full [cell_power workload $::env(CHECK_WORKLOAD_VCD)]
set idle [cell_power idle $::env(CHECK_IDLE_VCD)]
if {$full <= 0.0} { error "the workload gives no standard-cell power" }
set ratio [expr {$idle / $full}]
puts [format "power: idle %.3f mW over workload %.3f mW is %.1f%%, limit %.0f%%" \
    [expr {1e3 * $idle}] [expr {1e3 * $full}] [expr {100 * $ratio}] [expr {100 * $limit}]]
if {$ratio > $limit} {
    puts "power: FAIL"
    exit 1
}
puts "power: PASS"
