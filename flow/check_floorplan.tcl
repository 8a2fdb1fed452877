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
set die_area [expr {($dx1 - $dx0) * ($dy1 - $dy0)}]
lassign $check(die_area) smallest largest
verdict outline/area [expr {$die_area >= $smallest && $die_area <= $largest}] \
    "die [format %.0f $die_area] um2, limit $smallest to $largest"
lassign $check(core_margin) least most
set margins [list [expr {$cx0 - $dx0}] [expr {$cy0 - $dy0}] [expr {$dx1 - $cx1}] [expr {$dy1 - $cy1}]]
set ok 1
foreach margin $margins { if {$margin < $least || $margin > $most} { set ok 0 } }
verdict outline/margin $ok "core margins [lmap m $margins { format %.2f $m }] um"

# Check macro places and orientations against the plan
set places {}
foreach {bank x y orientation column} [plan_banks] { dict set places $bank [list $x $y $orientation] }
set macros [macro_instances]
verdict macros/count [expr {[llength $macros] == [dict size $places]}] "[llength $macros] macros"
foreach inst [lsort -command compare_names $macros] {
    set name [$inst getName]
    set bank [bank_of $name]
    if {![dict exists $places $bank]} {
        verdict macros/$name 0 "has no bank in the plan"
        continue
    }
    lassign [dict get $places $bank] x y wanted
    set orientation [$inst getOrient]
    verdict macros/$bank/orientation [expr {$orientation eq $wanted && $orientation in $check(orientations)}] "$orientation, plan $wanted"
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set ok [expr {abs($x0 - $x) < 0.5 && abs($y0 - $y) < 0.5}]
    verdict macros/$bank/place $ok "at $x0 $y0, plan $x $y"
    verdict macros/$bank/status [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
}

# Check the soft keep-outs of the wire channels and the halo around every macro
set layout {}
foreach {name kind x0 x1 details} [plan_layout] { dict set layout $name [list $x0 $x1] }
foreach name $floorplan(wire_channels) {
    lassign [plan_region $name] gx0 gy0 gx1 gy1
    set covered 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
        if {$bx0 <= $gx0 + 0.01 && $bx1 >= $gx1 - 0.01 && $by0 <= $gy0 + 0.01 && $by1 >= $gy1 - 0.01} { set covered 1 }
    }
    verdict keepout/$name $covered "soft blockage over [format %.2f $gx0] to [format %.2f $gx1] um"
}
set halos {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set halo $floorplan(halo)
    lappend halos [list [expr {$mx0 - $halo + 0.01}] [expr {$my0 - $halo + 0.01}] [expr {$mx1 + $halo - 0.01}] [expr {$my1 + $halo - 0.01}]]
}
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach halo $halos { if {[overlaps $box $halo]} { lappend intruders [$inst getName]; break } }
}
verdict keepout/cells [expr {![llength $intruders]}] "[llength $intruders] cells in a macro halo [lrange $intruders 0 4]"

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
lassign [plan_macro_rows] south north
set low_banks [list $south [expr {$north + 0.01}]]
set high_banks [list [expr {$north - 0.01}] [expr {$north + $macro_width}]]
set clock_channel [dict get $layout gap_b]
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
                        set span [expr {$bit < 64 ? $low_banks : $high_banks}]
                        if {$y < [lindex $span 0] || $y > [lindex $span 1]} { lappend misplaced "$name not beside its banks" } }
        fab_*         { set want east
                        if {abs($y - $north) > $check(fabric_control_span)} { lappend misplaced "$name not where the low and high banks meet" } }
        clk           { set want south
                        if {$x < [lindex $clock_channel 0] || $x > [lindex $clock_channel 1]} { lappend misplaced "clk not below the gap west of the timer" } }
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

# Check that no signal wire runs above the top signal layer, once there are wires. The routed
# nets are read from the DEF's text, which takes seconds where decoding each wire takes an hour.
set top_level [[[ord::get_db_tech] findLayer $check(signal_top)] getRoutingLevel]
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
}
if {![llength $above]} { error "no routing layer lies above $check(signal_top)" }
set counts [exec awk -v layers=[join $above |] {
    /^NETS / { inside = 1; next }
    /^END NETS/ { inside = 0 }
    inside && /^ *- / { net = $2 }
    inside && /(ROUTED|NEW) / { routed[net] = 1; if ($0 ~ ("(ROUTED|NEW) (" layers ") ")) high[net] = 1 }
    END { r = 0; h = 0; for (n in routed) r++; for (n in high) { h++; if (h <= 5) names = names " " n }; print r, h, names }
} $def]
set routed [lindex $counts 0]
set high [lrange $counts 2 end]
if {$routed} {
    verdict layers/signal [expr {[lindex $counts 1] == 0}] "[lindex $counts 1] of $routed routed nets above $check(signal_top) $high"
} else {
    puts "check: SKIP layers/signal, the layout has no signal wires yet"
}

# Check utilization and the density of every plan region
set placed 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed } }
if {$placed} {
    lassign [cell_areas] cell_area macro_area areas
    set centres [cell_centres $areas]
    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    verdict utilization [expr {$utilization <= $check(utilization_max)}] \
        "[format %.1f [expr {100 * $utilization}]]% of the core, limit [expr {100 * $check(utilization_max)}]%"
    foreach {name density} [region_densities $areas] {
        verdict region/$name [expr {$density <= $check(region_max)}] "[format %.1f [expr {100 * $density}]]%"
    }

    # Check that each unit has its fence, holds its cells inside it and leaves room for buffers
    foreach {unit pattern} $floorplan(fences) {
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
            set filled [expr {$filled + [area_inside $centres {*}$box]}]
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
