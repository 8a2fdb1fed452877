# Unit fences

# Unit of a register or macro by its name, or free
proc fence_unit {name} {
    foreach {unit pattern} $::floorplan(fences) {
        if {[regexp $pattern $name]} { return $unit }
    }
    return free
}

proc is_sequential {inst} {
    expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}
}

# Unit of a gate: the one unit whose registers and macros it feeds, else free.
# Gates shared between units, or driving a port, stay free and can be placed anywhere.
proc fence_label {inst} {
    set name [$inst getName]
    if {[info exists ::fence_labels($name)]} { return $::fence_labels($name) }
    set ::fence_labels($name) free
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[llength [$net getBTerms]]} { dict set found free 1 }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {[is_sequential $other]} {
                dict set found [fence_unit [$other getName]] 1
            } else {
                dict set found [fence_label $other] 1
            }
        }
    }
    if {[dict size $found] == 1} { set ::fence_labels($name) [lindex [dict keys $found] 0] }
    return $::fence_labels($name)
}

# Label every standard cell and sum the area of each unit
set block [ord::get_db_block]
array unset fence_labels
set unit_area {}
set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
    set unit [expr {[is_sequential $inst] ? [fence_unit [$inst getName]] : [fence_label $inst]}]
    if {$unit eq "free"} continue
    dict lappend members $unit $inst
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + \
        [$master getWidth] * double([$master getHeight])}]
}

# Create a region and group for each unit over its plan region, and put its cells in
foreach {unit pattern} $floorplan(fences) {
    if {![dict exists $members $unit]} { error "fence $unit: no cell belongs to it" }
    set box [lmap value [plan_region $unit] { ord::microns_to_dbu $value }]
    set region [odb::dbRegion_create $block fence_$unit]
    $region setRegionType $floorplan(fence_type)
    odb::dbBox_create $region {*}$box
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * double($y1 - $y0)}]
    set group [odb::dbGroup_create $region fence_$unit]
    foreach inst [dict get $members $unit] { $group addInst $inst }
    puts "scan: fence $unit, [llength [dict get $members $unit]] cells in [join [lmap value [plan_region $unit] { format %.0f $value }]],\
          [format %.0f%% [expr {100 * [dict get $unit_area $unit] / $area}]] full"
}
