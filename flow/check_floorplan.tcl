# Floorplan target check

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/settings/check.tcl
source flow/plan.tcl

set def $::env(CHECK_DEF)
read_def $def
set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "check: PASS $name $detail"
    } else {
        incr ::failed
        puts "check: FAIL $name $detail"
    }
}

proc microns {value} { ord::dbu_to_microns $value }

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc inside {x y x0 y0 x1 y1} {
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

puts "check: reading $def"

# Check the outline
lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
set aspect [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
verdict outline/aspect [expr {abs($aspect - $check(aspect)) <= $check(aspect_margin) * $check(aspect)}] \
    "die [format %.2f [expr {$dx1 - $dx0}]] x [format %.2f [expr {$dy1 - $dy0}]] um, aspect [format %.3f $aspect]"
lassign $check(core_margin) least most
set margins [list [expr {$cx0 - $dx0}] [expr {$cy0 - $dy0}] [expr {$dx1 - $cx1}] [expr {$dy1 - $cy1}]]
set ok 1
foreach margin $margins { if {$margin < $least || $margin > $most} { set ok 0 } }
verdict outline/margin $ok "core margins [lmap m $margins { format %.2f $m }] um"

# Check macro places and orientations against the plan
set columns [plan_columns]
set rows [plan_rows]
set macros [macro_instances]
verdict macros/count [expr {[llength $macros] == [dict size $floorplan(banks)]}] "[llength $macros] macros"
foreach inst [lsort -command compare_names $macros] {
    set name [$inst getName]
    set bank [bank_of $name]
    if {![dict exists $floorplan(banks) $bank]} {
        verdict macros/$name 0 "has no bank in the plan"
        continue
    }
    lassign [dict get $floorplan(banks) $bank] column row
    set orientation [$inst getOrient]
    set wanted [dict get $floorplan(rows) $row]
    verdict macros/$bank/orientation [expr {$orientation eq $wanted && $orientation in {R0 MX}}] "$orientation, plan $wanted"
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set ok [expr {abs($x0 - [dict get $columns $column]) < 0.5 && abs($y0 - [dict get $rows $row]) < 0.5}]
    verdict macros/$bank/place $ok "at $x0 $y0, plan column $column row $row"
    verdict macros/$bank/status [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
}

# Check the hard keep-out between back-to-back rows and the halo around every macro
set gaps {}
foreach {lower upper} {1 2 3 4} {
    lappend gaps [list [core_x0] [expr {[dict get $rows $lower] + $macro_height}] [core_x1] [dict get $rows $upper]]
}
foreach gap $gaps {
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
        lassign $gap gx0 gy0 gx1 gy1
        if {$bx0 <= $gx0 + 0.01 && $by0 <= $gy0 + 0.01 && $bx1 >= $gx1 - 0.01 && $by1 >= $gy1 - 0.01} { set covered 1 }
    }
    verdict keepout/gap_[format %.0f [lindex $gap 1]] $covered "hard blockage over [lmap v $gap { format %.2f $v }]"
}
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach gap $gaps { if {[overlaps $box $gap]} { lappend intruders [$inst getName] } }
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        set halo $floorplan(halo)
        if {[overlaps $box [list [expr {$mx0 - $halo + 0.01}] [expr {$my0 - $halo + 0.01}] [expr {$mx1 + $halo - 0.01}] [expr {$my1 + $halo - 0.01}]]]} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keepout/cells [expr {![llength $intruders]}] "[llength $intruders] cells in a gap or macro halo [lrange $intruders 0 4]"

# Check the pin sides
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
        }
    }
    return ""
}
set band1 [list [expr {[dict get $rows 2] + $macro_height}] [dict get $rows 3]]
set band2 [list [expr {[dict get $rows 4] + $macro_height}] [dict get $rows 5]]
set channel_ab [list [expr {[dict get $columns A] + $macro_width}] [dict get $columns B]]
set misplaced {}
set layers_wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set place [pin_place $name]
    if {$place eq ""} { lappend misplaced "$name unplaced"; continue }
    lassign $place x y layer
    if {$layer ni $check(pin_layers)} { lappend layers_wrong "$name $layer" }
    set edge [expr {$x <= $dx0 + 1 ? "west" : $x >= $dx1 - 1 ? "east" : $y <= $dy0 + 1 ? "south" : $y >= $dy1 - 1 ? "north" : "inside"}]
    switch -glob -- $name {
        fr_*          { set want west }
        fab_rd_data*  { set want east
                        regexp {\[(\d+)\]} $name -> bit
                        set band [expr {$bit < 64 ? $band1 : $band2}]
                        if {$y < [lindex $band 0] || $y > [lindex $band 1]} { lappend misplaced "$name beside no band" } }
        fab_*         { set want east
                        if {$y < [lindex $band1 1] || $y > [lindex $band2 0]} { lappend misplaced "$name not between the bands" } }
        clk           { set want south
                        if {$x < [lindex $channel_ab 0] || $x > [lindex $channel_ab 1]} { lappend misplaced "clk not below channel A-B" } }
        default       { set want south }
    }
    if {$edge ne $want} { lappend misplaced "$name on $edge, plan $want" }
}
verdict pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
verdict pins/layers [expr {![llength $layers_wrong]}] "[llength $layers_wrong] on other layers [lrange $layers_wrong 0 4]"

# Check stream order on the west edge, stream 0 southmost
set order_ok 1
for {set k 0} {$k < 3} {incr k} {
    set highest -1
    set lowest 1e9
    foreach name [list fr_rx_valid\[$k\] fr_tx_valid\[$k\] fr_rx_data\[[expr {32 * $k}]\] fr_tx_data\[[expr {32 * $k + 31}]\]] {
        set highest [expr {max($highest, [lindex [pin_place $name] 1])}]
    }
    set next [expr {$k + 1}]
    foreach name [list fr_rx_valid\[$next\] fr_tx_valid\[$next\] fr_rx_data\[[expr {32 * $next}]\] fr_tx_data\[[expr {32 * $next + 31}]\]] {
        set lowest [expr {min($lowest, [lindex [pin_place $name] 1])}]
    }
    if {$highest >= $lowest} { set order_ok 0 }
}
verdict pins/stream_order $order_ok "stream k below stream k+1 on the west edge"

# Check the supply layers, and TopMetal2 widths
set supply_wrong {}
set supply_seen {}
set wide 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            dict incr supply_seen $layer
            if {$layer ni $check(supply_layers)} { lappend supply_wrong $layer }
            if {$layer eq "TopMetal2" && [microns [expr {min([$box getDX], [$box getDY])}]] > $check(tm2_wide)} { incr wide }
        }
    }
}
verdict layers/supply [expr {[dict size $supply_seen] && ![llength $supply_wrong]}] "supply shapes by layer: $supply_seen"
verdict layers/tm2_width [expr {!$wide}] "$wide TopMetal2 supply shapes wider than $check(tm2_wide) um"

# Check that no signal wire runs above the top signal layer, once there are wires
set top_level [[[ord::get_db_tech] findLayer $check(signal_top)] getRoutingLevel]
set routed 0
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set item [$decoder next]] != 11} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
if {$routed} {
    verdict layers/signal [expr {![llength $high]}] "[llength $high] of $routed routed nets above $check(signal_top) [lrange $high 0 4]"
} else {
    puts "check: SKIP layers/signal, the layout has no signal wires yet"
}

# Check utilization and the density of every plan region
set placed 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed } }
if {$placed} {
    lassign [cell_areas] cell_area macro_area areas
    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    verdict utilization [expr {$utilization <= $check(utilization_max)}] \
        "[format %.1f [expr {100 * $utilization}]]% of the core, limit [expr {100 * $check(utilization_max)}]%"
    foreach {name density} [region_densities $areas] {
        verdict region/$name [expr {$density <= $check(region_max)}] "[format %.1f [expr {100 * $density}]]%"
    }

    # Check that each unit has its fence, holds its cells inside it and leaves room for buffers
    foreach {unit pattern anchor} $floorplan(fences) {
        set region [$block findRegion fence_$unit]
        if {$region eq "NULL" || ![llength [$region getGroups]]} {
            verdict fences/$unit 0 "no fence"
            continue
        }
        set boxes [lmap box [$region getBoundaries] { box_um $box }]
        set outside 0
        set members 0
        foreach inst [[lindex [$region getGroups] 0] getInsts] {
            incr members
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set in 0
            foreach box $boxes { if {[inside $x $y {*}$box]} { set in 1; break } }
            if {!$in} { incr outside }
        }
        set filled 0.0
        set room 0.0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set room [expr {$room + ($bx1 - $bx0) * ($by1 - $by0)}]
        }
        foreach {inst area} $areas {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            foreach box $boxes {
                if {[inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] {*}$box]} { set filled [expr {$filled + $area}]; break }
            }
        }
        set fill [expr {$filled / $room}]
        verdict fences/$unit [expr {$members && !$outside && $fill <= $check(region_max)}] \
            "$members cells, $outside outside, [format %.1f [expr {100 * $fill}]]% full"
    }
} else {
    puts "check: SKIP utilization, regions and fences, no standard cell is placed yet"
}

# Check that every stream and fabric input has a register in its zone beside the pin (the west
# zone or the east channel), through at most a few gates; buffers and inverters are not counted
proc first_flops {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
            lappend found $inst
        } elseif {![[$inst getMaster] isBlock]} {
            set step [expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] ? 0 : 1}]
            if {$depth + $step > $::check(port_register_depth)} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[first_flops [$out getNet] [expr {$depth + $step}]] }
            }
        }
    }
    return $found
}
if {$placed} {
    set zones {}
    foreach {name x0 y0 x1 y1} [plan_regions] { dict set zones $name [list $x0 $x1] }
    set far {}
    set unregistered {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set zone ""
        foreach {prefix region} $check(port_register_zone) { if {[string match $prefix* $name]} { set zone $region } }
        if {$zone eq ""} continue
        lassign [dict get $zones $zone] zx0 zx1
        lassign [pin_place $name] px py
        set flops [first_flops [$bterm getNet]]
        if {![llength $flops]} { lappend unregistered $name; continue }
        set beside 0
        set nearest 1e9
        foreach flop $flops {
            lassign [box_um [$flop getBBox]] fx0 fy0 fx1 fy1
            set x [expr {($fx0 + $fx1) / 2}]
            set dy [expr {abs(($fy0 + $fy1) / 2 - $py)}]
            if {$x >= $zx0 && $x <= $zx1 && $dy <= $check(port_register_dy)} { set beside 1 }
            set nearest [expr {min($nearest, $dy)}]
        }
        if {!$beside} { lappend far "$name [format %.0f $nearest]" }
    }
    verdict ports/registered [expr {![llength $unregistered]}] "[llength $unregistered] inputs reach no flop [lrange $unregistered 0 4]"
    verdict ports/register_distance [expr {![llength $far]}] "[llength $far] inputs with no register in their zone beside the pin [lrange $far 0 4]"
} else {
    puts "check: SKIP ports/register_distance, no standard cell is placed yet"
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
