# Unit fences

# Unit of a register or macro by its name, or free
proc fence_unit {name} {
    foreach {unit pattern} $::floorplan(fences) {
        if {[regexp $pattern $name]} { return $unit }
    }
    return free
}

proc macro_instances_of {unit} {
    lmap macro [macro_instances] { expr {[fence_unit [$macro getName]] eq $unit ? $macro : [continue]} }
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

# Create a region and group for each unit in its plan region, and put its cells in. A fence
# lies against the side of the region that its banks stand on (the west zone against the
# framer pins) and is sized for the unit's cells at the fence fill, so that the rest of the
# region stays open to gates shared between units and to buffers, which the placer keeps out
# of every fence. A region with banks on both sides is fenced whole.
set site [ord::microns_to_dbu $floorplan(track_x)]
foreach {unit pattern} $floorplan(fences) {
    if {![dict exists $members $unit]} { error "fence $unit: no cell belongs to it" }
    lassign [lmap value [plan_region $unit] { ord::microns_to_dbu $value }] x0 y0 x1 y1
    set sides {}
    foreach macro [macro_instances] {
        if {[fence_unit [$macro getName]] ne $unit} continue
        set box [$macro getBBox]
        if {[$box xMax] <= $x0 + $site} { dict set sides west 1 }
        if {[$box xMin] >= $x1 - $site} { dict set sides east 1 }
    }
    if {![llength [macro_instances_of $unit]] && $x0 == [[$block getCoreArea] xMin]} { dict set sides west 1 }
    set width [expr {int(ceil([dict get $unit_area $unit] / $floorplan(fence_fill) / ($y1 - $y0) / $site)) * $site}]
    if {[dict keys $sides] eq "west" && $width < $x1 - $x0} {
        set x1 [expr {$x0 + $width}]
    } elseif {[dict keys $sides] eq "east" && $width < $x1 - $x0} {
        set x0 [expr {$x1 - $width}]
    }
    set region [odb::dbRegion_create $block fence_$unit]
    $region setRegionType $floorplan(fence_type)
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {($x1 - $x0) * double($y1 - $y0)}]
    set group [odb::dbGroup_create $region fence_$unit]
    foreach inst [dict get $members $unit] { $group addInst $inst }
    puts "scan: fence $unit, [llength [dict get $members $unit]] cells in [join [lmap value [list $x0 $y0 $x1 $y1] { format %.0f [ord::dbu_to_microns $value] }]],\
          [format %.0f%% [expr {100 * [dict get $unit_area $unit] / $area}]] full"
}
