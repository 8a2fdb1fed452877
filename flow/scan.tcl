# Scan insertion

source flow/kit.tcl
source flow/settings/scan.tcl
source flow/settings/floorplan.tcl
source flow/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/3_grid.odb
source flow/timing.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Port that a clock pin traces back to, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set iterm ""
        foreach pin {CLK A} {
            set candidate [[$driver getInst] findITerm $pin]
            if {$candidate ne "NULL"} { set iterm $candidate; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Rebuild an instance on another master with the same name and connections.
# The scan twins have more pins, which swapMaster refuses.
proc rebuild {inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    return $twin
}

# Swap every flip-flop for its scan twin and hang it on the scan enable
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan(twins) $master]} continue
    set twin [rebuild $inst [$db findMaster [dict get $scan(twins) $master]]]
    [$twin findITerm SCE] connect $scan_enable
    lappend flops $twin
}
global_connect
puts "scan: [llength $flops] flip-flops swapped"

# Refuse any other sequential cell, since it would sit outside every chain
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm SCD] ne "NULL"} continue
    if {[[$inst getMaster] getName] in {sg13g2_slgcp_1}} continue
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
        error "[$inst getName] ([$master getName]) is sequential and has no scan twin"
    }
}

# Fence each unit's logic, so that the chains follow the fenced places
source flow/fences.tcl

# Place once to find where the flops lie
global_placement -density $scan(density)

# Sort the flops by clock
set domains {clk {} ring_clk {}}
foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "[$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
}

# Join a stage that feeds only the next flop's data pin to that flop, so that a
# synchroniser stays whole and no chain ends on its first stage
proc follower {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Units of flops that must stay in order, at the place of their head
proc chain_units {insts} {
    set member {}
    foreach inst $insts { dict set member $inst 1 }
    set next {}
    set has_leader {}
    foreach inst $insts {
        set later [follower $inst]
        if {$later ne "" && [dict exists $member $later]} {
            dict set next $inst $later
            dict set has_leader $later 1
        }
    }
    set units {}
    foreach inst $insts {
        if {[dict exists $has_leader $inst]} continue
        set unit [list $inst]
        while {[dict exists $next [lindex $unit end]]} { lappend unit [dict get $next [lindex $unit end]] }
        lappend units $unit
    }
    return $units
}

# Serpentine order over horizontal strips
proc serpentine {units strip} {
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / $strip)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Cut the ordered units into chains of nearly equal length
proc split_chains {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set chains {}
    set chain {}
    set done 0
    foreach unit $units {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {$done >= $total * ([llength $chains] + 1) / double($count) && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

# Net of a port, made if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Drive an output port from a net, removing a tie cell that drove it before
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
    }
}

proc stitch {index chain} {
    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    drive_port scan_out\[$index\] $previous
}

# Stitch the core chains and the ring chain
set core_units [serpentine [chain_units [dict get $domains clk]] $scan(strip)]
set index 0
set report [open $reports/4_scan_chains.rpt w]
foreach chain [split_chains $core_units $scan(core_chains)] {
    stitch $index $chain
    puts $report "chain $index clk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
}
set ring_chain [concat {*}[serpentine [chain_units [dict get $domains ring_clk]] $scan(strip)]]
stitch $scan(ring_chain) $ring_chain
puts $report "chain $scan(ring_chain) ring_clk [llength $ring_chain] [[lindex $ring_chain 0] getName] [[lindex $ring_chain end] getName]"
close $report
puts "scan: [dict size $domains] clocks, [expr {$index + 1}] chains"

# Balanced buffer trees for the scan enable and the reset nets, which reach every flop.
# Repair alone strings such nets into long chains of buffers. A tie cell that holds the reset
# pins of unreset flops gets no tree: placement splits it into tie cells beside the pins.
source flow/trees.tcl

set tree_nets [list [$block findNet scan_en]]
foreach net [$block getNets] {
    if {[tie_value $net] ne ""} continue
    set resets 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
    }
    if {$loads > $scan(tree_fanout) && $resets * 10 >= $loads * 9} { lappend tree_nets $net }
}
foreach net $tree_nets {
    set loads [llength [$net getITerms]]
    lassign [buffer_tree $net [$db findMaster $scan(tree_buffer)] [$db findMaster $scan(tree_trunk_buffer)] \
        $scan(tree_fanout) $scan(tree_span)] added levels
    puts "scan: [$net getName] to $loads pins through $added buffers in $levels levels"
}
global_connect

write_db $results/4_scan.odb
