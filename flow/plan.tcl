# Floorplan geometry

# Macro size as the library draws it; turned a quarter, it is 191.34 um wide and 784.48 um tall
set macro_width 784.48
set macro_height 191.34

proc snap {value pitch} {
    format %.3f [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
    format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc core_x0 {} { return $::floorplan(margin) }
proc core_y0 {} { return $::floorplan(margin) }
proc core_x1 {} { expr {$::floorplan(margin) + $::floorplan(core_width)} }
proc core_y1 {} { expr {$::floorplan(margin) + $::floorplan(core_height)} }

# Columns and channels west to east, as a list of name kind x0 x1 and, for a column, its
# banks south to north and its pin side. A column starts on the site grid, and the channel
# west of it ends there; the last channel ends at the core's east edge.
proc plan_layout {} {
    set layout {}
    set x [core_x0]
    foreach {name value} [plan_entries] {
        if {[lindex $value 0] eq "column"} {
            set x [format %.3f [expr {ceil($x / $::floorplan(track_x) - 1e-6) * $::floorplan(track_x)}]]
            if {[llength $layout]} { lset layout end-1 $x }
            set x1 [expr {$x + $::macro_height}]
            lappend layout $name column $x $x1 [lrange $value 1 end]
        } else {
            set width [lindex $value 1]
            set x1 [expr {$width eq "rest" ? [core_x1] : $x + $width}]
            lappend layout $name channel $x $x1 {}
        }
        set x $x1
    }
    if {$x > [core_x1] + 1e-3} { error "the columns and channels need [expr {$x - [core_x0]}] um, the core is $::floorplan(core_width) um wide" }
    return $layout
}

# Settings entries as name {column banks side} or name {channel width}
proc plan_entries {} {
    set entries {}
    set list $::floorplan(columns)
    for {set i 0} {$i < [llength $list]} {} {
        set name [lindex $list $i]
        set value [lindex $list [expr {$i + 1}]]
        if {[string is double -strict $value] || $value eq "rest"} {
            lappend entries $name [list channel $value]
            incr i 2
        } else {
            lappend entries $name [list column $value [lindex $list [expr {$i + 2}]]]
            incr i 3
        }
    }
    return $entries
}

# South edge of the two macros of every column, the north one below the north band
proc plan_macro_rows {} {
    set north [snap_down [expr {[core_y1] - $::floorplan(north_band) - $::macro_width}] $::floorplan(track_y)]
    set south [snap_down [expr {$north - $::floorplan(pair_gap) - $::macro_width}] $::floorplan(track_y)]
    list $south $north
}

# Place of every bank as bank x y orientation column
proc plan_banks {} {
    set banks {}
    lassign [plan_macro_rows] south north
    foreach {name kind x0 x1 details} [plan_layout] {
        if {$kind ne "column"} continue
        lassign $details names side
        set orientation [dict get $::floorplan(orientation) $side]
        lappend banks [lindex $names 0] $x0 $south $orientation $name
        lappend banks [lindex $names 1] $x0 $north $orientation $name
    }
    return $banks
}

# Plan regions as name x0 y0 x1 y1. Each bank's logic lies in the half of the channel that its
# pins face, or the whole channel when the column across it turns its back. The patch of a
# south bank reaches down to the core's south edge and that of a north bank up to the north
# edge. Below and above a column lie pieces of the south and north bands. The south band from
# the first to the last column of floorplan(control_span) is one region, which holds the ring
# node, the register file and the sweep sequencer, and the channels there start above it.
proc plan_regions {} {
    lassign [plan_macro_rows] south north
    set band_top $south
    set band_bottom [expr {$north + $::macro_width}]
    set top [core_y1]
    set layout [plan_layout]
    set regions {}
    set count [expr {[llength $layout] / 5}]
    lassign $::floorplan(control_span) first last
    set inside 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $layout [expr {5 * $i}] [expr {5 * $i + 4}]] name kind x0 x1 details
        if {$name eq $first} {
            set inside 1
            set control_x0 $x0
        }
        set bottom [expr {$inside ? $band_top : [core_y0]}]
        if {$name eq $last} {
            set inside 0
            lappend regions control $control_x0 [core_y0] $x1 $band_top
        }
        if {$kind eq "column"} {
            if {$bottom == [core_y0]} { lappend regions south_$name $x0 [core_y0] $x1 $band_top }
            lappend regions north_$name $x0 $band_bottom $x1 $top
            continue
        }
        set west_column [expr {$i > 0 ? [lrange $layout [expr {5 * ($i - 1)}] [expr {5 * $i - 1}]] : {}}]
        set east_column [expr {$i < $count - 1 ? [lrange $layout [expr {5 * ($i + 1)}] [expr {5 * $i + 9}]] : {}}]
        set west_banks [expr {[llength $west_column] && [lindex $west_column 4 1] eq "east" ? [lindex $west_column 4 0] : {}}]
        set east_banks [expr {[llength $east_column] && [lindex $east_column 4 1] eq "west" ? [lindex $east_column 4 0] : {}}]
        if {[llength $west_banks] && [llength $east_banks] && [lindex $west_column 0] ne "map_a"} {
            set middle [snap [expr {($x0 + $x1) / 2.0}] $::floorplan(track_x)]
            lappend regions [lindex $west_banks 0] $x0 [core_y0] $middle $north
            lappend regions [lindex $west_banks 1] $x0 $north $middle $top
            lappend regions [lindex $east_banks 0] $middle [core_y0] $x1 $north
            lappend regions [lindex $east_banks 1] $middle $north $x1 $top
        } elseif {[lindex $west_column 0] eq "timer"} {
            lappend regions timer $x0 $bottom $x1 $top
        } elseif {[lindex $west_column 0] eq "map_a"} {
            lappend regions map $x0 $bottom $x1 $top
        } else {
            lappend regions $name $x0 $bottom $x1 $top
        }
    }
    return $regions
}

# Box of one plan region
proc plan_region {name} {
    foreach {region x0 y0 x1 y1} [plan_regions] {
        if {$region eq $name} { return [list $x0 $y0 $x1 $y1] }
    }
    error "the plan has no region $name"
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

# Centre and area of each cell, as x y area in um
proc cell_centres {areas} {
    set centres {}
    foreach {inst area} $areas {
        set box [$inst getBBox]
        lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $area
    }
    return $centres
}

# Area of the cells whose centres lie in a box
proc area_inside {centres x0 y0 x1 y1} {
    set inside 0.0
    foreach {x y area} $centres {
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside [expr {$inside + $area}] }
    }
    return $inside
}

# Density of each plan region, counting each cell by its centre (a region holds no macro)
proc region_densities {areas} {
    set centres [cell_centres $areas]
    set densities {}
    foreach {name x0 y0 x1 y1} [plan_regions] {
        lappend densities $name [expr {[area_inside $centres $x0 $y0 $x1 $y1] / (($x1 - $x0) * ($y1 - $y0))}]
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
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL}} continue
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
