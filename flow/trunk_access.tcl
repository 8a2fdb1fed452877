# Trunk pin access
#
# A trunk leaves Metal4 and Metal5 only to reach a pin. Where the Metal4 tracks over a cell's pin
# are taken by signal wires, the router drops the trunk at the next free track and reaches the pin
# on Metal3 or Metal2, more than the 2 um of pin access that the clock trunk rule allows (the
# project's trunk check, Clock trunks on Metal4 and Metal5). These procedures find such stubs on
# the routed layout and move the cell at the stub's end under the trunk's drop, so that the next
# detailed route reaches its pin from directly above.

proc trunk_microns {value} { ord::dbu_to_microns $value }

# Farthest that any edge of a box lies outside another box, 0 when it lies inside
proc trunk_beyond {box outer} {
    lassign $box x0 y0 x1 y1
    lassign $outer left bottom right top
    expr {max($left - $x0, $x1 - $right, $bottom - $y0, $y1 - $top, 0)}
}

# Stubs of the trunk nets: shapes off the trunk layers or narrower than the trunk width that lie
# more than the reach from every cell pin of their net. Returns a dict from a cell pin (odb term)
# to the list of its stubs' boxes; shapes near a macro pin are left to the macro's pin access.
proc trunk_stubs {trunk_nets layers width reach} {
    set reach [ord::microns_to_dbu $reach]
    set width [ord::microns_to_dbu $width]
    set stubs [dict create]
    foreach net $trunk_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins {}
        set near_macro 0
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} { set near_macro 1; continue }
            set box [$term getBBox]
            lappend pins $term [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$near_macro} continue
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {[[$via getBottomLayer] getName] in $layers && [[$via getTopLayer] getName] in $layers} continue
            } else {
                set narrow [expr {min([$shape getDX], [$shape getDY])}]
                if {[[$shape getTechLayer] getName] in $layers && abs($narrow - $width) <= 5} continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set nearest ""
            set distance Inf
            foreach {term pin} $pins {
                set beyond [trunk_beyond $box $pin]
                if {$beyond < $distance} { set distance $beyond; set nearest $term }
            }
            if {$nearest eq "" || $distance <= $reach} continue
            dict lappend stubs $nearest $box
        }
    }
    return $stubs
}

# Move the cell of each stub's pin towards the far end of its stubs, and return the moved
# instances: along its row where the stubs run mostly along the rows, and to the next row, in that
# row's orientation, where they run across the rows by more than half a row. A pin whose stubs
# reach farther than the limit stays.
proc trunk_align {stubs limit} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set height [$site getHeight]
    set limit [ord::microns_to_dbu $limit]
    set row_orient [dict create]
    foreach row [$block getRows] { dict set row_orient [[$row getBBox] yMin] [$row getOrient] }
    set moved {}
    dict for {term boxes} $stubs {
        set inst [$term getInst]
        if {[$inst isFixed]} continue
        set pin [$term getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set far_x $pin_x
        set far_y $pin_y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            foreach x [list $x0 $x1] {
                if {abs($x - $pin_x) > abs($far_x - $pin_x)} { set far_x $x }
            }
            foreach y [list $y0 $y1] {
                if {abs($y - $pin_y) > abs($far_y - $pin_y)} { set far_y $y }
            }
        }
        set dx [expr {$far_x - $pin_x}]
        set dy [expr {$far_y - $pin_y}]
        if {max(abs($dx), abs($dy)) > $limit} continue
        lassign [$inst getLocation] x y
        if {abs($dx) >= abs($dy)} {
            set dx [expr {round(double($dx) / $step) * $step}]
            if {$dx == 0} continue
            $inst setLocation [expr {$x + $dx}] $y
        } else {
            if {2 * abs($dy) < $height} continue
            set row_y [expr {$y + ($dy > 0 ? $height : -$height)}]
            if {![dict exists $row_orient $row_y]} continue
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $x $row_y
        }
        lappend moved $inst
    }
    return $moved
}
