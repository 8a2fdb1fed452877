# Floorplan geometry

set macro_width 784.48
set macro_height 191.34

proc snap {value pitch} {
    format %.3f [expr {round($value / $pitch) * $pitch}]
}

proc core_x0 {} { return $::floorplan(margin) }
proc core_y0 {} { return $::floorplan(margin) }
proc core_x1 {} { expr {$::floorplan(margin) + $::floorplan(core_width)} }
proc core_y1 {} { expr {$::floorplan(margin) + $::floorplan(core_height)} }

# West edge of each macro column
proc plan_columns {} {
    set x [expr {[core_x0] + $::floorplan(west_zone)}]
    set columns {}
    foreach column {A B C} {
        set x [snap $x $::floorplan(track_x)]
        dict set columns $column $x
        set x [expr {$x + $::macro_width + $::floorplan(channel)}]
    }
    return $columns
}

# South edge of each macro row: three equal bands, two back-to-back pairs, row 5 flush north
proc plan_rows {} {
    set height $::macro_height
    set gap $::floorplan(pair_gap)
    set band [expr {($::floorplan(core_height) - 5 * $height - 2 * $gap) / 3.0}]
    set y0 [core_y0]
    set pitch $::floorplan(track_y)
    dict set rows 1 [snap [expr {$y0 + $band}] $pitch]
    dict set rows 2 [format %.3f [expr {[dict get $rows 1] + $height + $gap}]]
    dict set rows 3 [snap [expr {$y0 + 2 * $band + 2 * $height + $gap}] $pitch]
    dict set rows 4 [format %.3f [expr {[dict get $rows 3] + $height + $gap}]]
    dict set rows 5 [format %.3f [expr {[core_y1] - $height}]]
    return $rows
}

# Vertical channels between and east of the columns
proc plan_channels {} {
    set columns [plan_columns]
    set east_of_a [expr {[dict get $columns A] + $::macro_width}]
    set east_of_b [expr {[dict get $columns B] + $::macro_width}]
    set east_of_c [expr {[dict get $columns C] + $::macro_width}]
    list ab $east_of_a [dict get $columns B] bc $east_of_b [dict get $columns C] east $east_of_c [core_x1]
}

# Plan regions as name x0 y0 x1 y1: the west zone, the channels, the band patches and the free slot of row 5
proc plan_regions {} {
    set columns [plan_columns]
    set rows [plan_rows]
    set height $::macro_height
    set regions [list west [core_x0] [core_y0] [dict get $columns A] [core_y1]]
    foreach {name x0 x1} [plan_channels] {
        lappend regions channel_$name $x0 [core_y0] $x1 [core_y1]
    }
    set bands [list 0 [core_y0] [dict get $rows 1] \
                    1 [expr {[dict get $rows 2] + $height}] [dict get $rows 3] \
                    2 [expr {[dict get $rows 4] + $height}] [dict get $rows 5]]
    foreach {band y0 y1} $bands {
        dict for {column x0} $columns {
            lappend regions band${band}_$column $x0 $y0 [expr {$x0 + $::macro_width}] $y1
        }
    }
    set x0 [dict get $columns A]
    lappend regions row5_A $x0 [dict get $rows 5] [expr {$x0 + $::macro_width}] [core_y1]
    return $regions
}

# Plan bank of a macro instance, from its path
proc bank_of {name} {
    if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} { return lane$lane }
    if {[regexp {u_timer\W.*?bank\D*?(\d+)} $name -> bank]} { return timer$bank }
    if {[regexp {u_map\W+u_bank_([ab])_(low|high)\W} $name -> bank half]} { return map_${bank}_$half }
    return ""
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} { lappend found $inst }
    }
    return $found
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# Standard-cell area, macro area, and a list of cell and area
proc cell_areas {} {
    set cell_area 0.0
    set macro_area 0.0
    set areas {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            lappend areas $inst $area
        }
    }
    list $cell_area $macro_area $areas
}

# Density of each plan region, counting each cell by its centre
proc region_densities {areas} {
    set densities {}
    foreach {name x0 y0 x1 y1} [plan_regions] {
        set inside 0.0
        foreach {inst area} $areas {
            set box [$inst getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside [expr {$inside + $area}] }
        }
        lappend densities $name [expr {$inside / (($x1 - $x0) * ($y1 - $y0))}]
    }
    return $densities
}

# Put each cell that repair or the tree added inside a fence into that fence's group. The placer
# keeps every other cell out of the fences, so legalisation would move such a cell away.
proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}
