# Unit fences

# Unit of a register or macro by its name, or free
proc fence_unit {name} {
    foreach {unit pattern anchor} $::floorplan(fences) {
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

# Band patch that a macro's pin edge faces, up to the next macro of its column or the core edge,
# as x0 y0 x1 y1 in database units and the side of the patch that holds the pins. The patch runs
# up to the macro edges, so that a capture flop at a pin stands inside it.
proc facing_patch {macro} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$macro getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[$macro getOrient] eq "R0"} {
        set y0 [$core yMin]
        set y1 [$box yMin]
        set side north
    } else {
        set y0 [$box yMax]
        set y1 [$core yMax]
        set side south
    }
    foreach other [macro_instances] {
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || $other eq $macro} continue
        if {$side eq "north" && [$other_box yMax] <= [$box yMin]} { set y0 [expr {max($y0, [$other_box yMax])}] }
        if {$side eq "south" && [$other_box yMin] >= [$box yMax]} { set y1 [expr {min($y1, [$other_box yMin])}] }
    }
    list [list $x0 $y0 $x1 $y1] $side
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

# Find the patch of each anchor: the patch a bank's pins face, the patch nearest a port,
# or the zone west of the macro columns
set macros {}
set faced {}
foreach inst [macro_instances] {
    dict set macros [bank_of [$inst getName]] $inst
    lappend faced [lindex [facing_patch $inst] 0]
}
set patches {}
set claims {}
foreach {unit pattern anchor} $floorplan(fences) {
    set kind [lindex $anchor 0]
    foreach name [lrange $anchor 1 end] {
        switch -- $kind {
            banks {
                if {![dict exists $macros $name]} { error "fence $unit: no macro holds bank $name" }
                lassign [facing_patch [dict get $macros $name]] box side
            }
            pin {
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} { error "fence $unit: no port $name" }
                lassign [$bterm getFirstPinLocation] found pin_x pin_y
                set box ""
                foreach key $faced {
                    lassign $key x0 y0 x1 y1
                    if {$pin_x < $x0 || $pin_x > $x1} continue
                    if {$box eq "" || abs($pin_y - ($y0 + $y1) / 2) < abs($pin_y - ([lindex $box 1] + [lindex $box 3]) / 2)} { set box $key }
                }
                if {$box eq ""} { error "fence $unit: no patch lies beside port $name" }
                set side [expr {$pin_y < ([lindex $box 1] + [lindex $box 3]) / 2 ? "south" : "north"}]
            }
            zone {
                set core [$block getCoreArea]
                set west [$core xMax]
                foreach inst [macro_instances] { set west [expr {min($west, [[$inst getBBox] xMin])}] }
                set box [list [$core xMin] [$core yMin] $west [$core yMax]]
                set side whole
            }
            default { error "fence $unit: unknown anchor $kind" }
        }
        dict lappend patches $box [list $unit $side]
        dict lappend claims $unit $box
    }
}

# Give each unit a box in each patch it claims, sized for its area at the fence fill and laid
# against the side that holds its pins. A unit with several claims brings an equal part of its
# area to each. What a patch has left over is open to free logic and buffers, which no fence holds.
set boxes {}
set row [ord::microns_to_dbu $floorplan(row_height)]
set row_origin [[$block getCoreArea] yMin]
proc on_row {y} { expr {$::row_origin + round(($y - $::row_origin) / double($::row)) * $::row} }
dict for {box entries} $patches {
    lassign $box x0 y0 x1 y1
    set need {}
    set sides {}
    foreach entry $entries {
        lassign $entry unit side
        if {![dict exists $unit_area $unit]} { error "fence $unit: no cell belongs to it" }
        set area [expr {[dict get $unit_area $unit] / [llength [dict get $claims $unit]] / $floorplan(fence_fill)}]
        dict set need $unit [expr {([dict exists $need $unit] ? [dict get $need $unit] : 0.0) + $area}]
        dict lappend sides $unit $side
    }
    if {[dict size $need] > 2} { error "patch [lmap v $box {ord::dbu_to_microns $v}] is claimed by [dict keys $need]" }

    # Zone: a strip along its west edge, full height
    if {[lindex $entries 0 1] eq "whole"} {
        set unit [lindex $entries 0 0]
        set width [expr {min($x1 - $x0, [dict get $need $unit] / ($y1 - $y0))}]
        dict lappend boxes $unit [list $x0 $y0 [expr {$x0 + int($width)}] $y1]
        continue
    }

    # Patch: heights from the south and the north side, cut back together if they overlap
    set south 0.0
    set north 0.0
    set south_unit ""
    set north_unit ""
    dict for {unit unit_sides} $sides {
        set height [expr {[dict get $need $unit] / ($x1 - $x0)}]
        if {"south" in $unit_sides && "north" in $unit_sides} {
            set south_unit $unit
            set south [expr {$y1 - $y0}]
        } elseif {"south" in $unit_sides} {
            set south_unit $unit
            set south $height
        } else {
            set north_unit $unit
            set north $height
        }
    }
    if {$south + $north > $y1 - $y0} {
        set scale [expr {($y1 - $y0) / ($south + $north)}]
        set south [expr {$south * $scale}]
        set north [expr {$north * $scale}]
        puts "scan: patch at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] is full, its fences are filled above $floorplan(fence_fill)"
    }
    if {$south_unit ne ""} {
        dict lappend boxes $south_unit [list $x0 $y0 $x1 [expr {min($y1, [on_row [expr {$y0 + $south}]])}]]
    }
    if {$north_unit ne ""} {
        dict lappend boxes $north_unit [list $x0 [expr {max($y0, [on_row [expr {$y1 - $north}]])}] $x1 $y1]
    }
}

# Create a region and group for each unit and put its cells in
dict for {unit unit_boxes} $boxes {
    set region [odb::dbRegion_create $block fence_$unit]
    $region setRegionType $floorplan(fence_type)
    set area 0.0
    foreach box $unit_boxes {
        odb::dbBox_create $region {*}$box
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * double($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region fence_$unit]
    foreach inst [dict get $members $unit] { $group addInst $inst }
    puts "scan: fence $unit, [llength [dict get $members $unit]] cells in [join [lmap box $unit_boxes { lmap v $box { format %.0f [ord::dbu_to_microns $v] } }] {, }],\
          [format %.0f%% [expr {100 * [dict get $unit_area $unit] / $area}]] full"
}
