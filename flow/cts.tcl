# Clock tree

source flow/kit.tcl
source flow/settings/cts.tcl
source flow/settings/floorplan.tcl
source flow/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/5_place.odb
source flow/timing.tcl

# Trunk rule and layers
create_ndr -name clock_trunk -width [list Metal4:Metal5 $cts(trunk_width)] -spacing [list Metal4:Metal5 $cts(trunk_space)]
set_routing_layers -clock $cts(trunk_layers)

# Build the tree
set cts_args [list -root_buf $cts(root_buffer) -buf_list $cts(buffers) -tree_buf $cts(tree_buffer) \
    -sink_clustering_buffer $cts(leaf_buffer) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) -apply_ndr none]
if {[info exists ::env(FLOW_HOOK_CTS)]} { source $::env(FLOW_HOOK_CTS) }

# Take the macros' clock pins off the clock while the tree is built. The builder clusters sinks
# by distance, and a macro's clock pin lies close to sinks across its row that a wire can reach
# only through a channel. Each macro joins the branch of its own capture flops afterwards.
set macro_clocks {}
foreach macro [macro_instances] {
    set clock_pin [$macro findITerm A_CLK]
    dict set macro_clocks [$macro getName] [$clock_pin getNet]
    $clock_pin disconnect
}
clock_tree_synthesis {*}$cts_args

# Hang each macro and its capture flops on the branch above most of the flops' leaf buffers,
# through capture roots: the macro's A_CLK on a root, its flops on leaf buffers below the roots.
# The macro is then clocked one level before its flops, and on-chip variation acts only on the
# levels below the branch, so the flops' clock cannot come first.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $cts(capture_buffer)]
set root_master [[ord::get_db] findMaster $cts(capture_parent)]
set rebuilt 0
set capture_roots {}
foreach macro [lsort -command compare_names [macro_instances]] {
    set clock_pin [$macro findITerm A_CLK]
    set flops {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
                lappend flops [list [$load getInst] {*}[[$load getInst] getLocation]]
            }
        }
    }
    if {![llength $flops]} { error "macro [$macro getName] has no capture flops" }
    set branches {}
    foreach member $flops {
        set leaf [[[lindex $member 0] findITerm CLK] getNet]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
        dict incr branches [[[$driver getInst] findITerm A] getNet]
    }
    if {![dict size $branches]} {
        $clock_pin connect [dict get $macro_clocks [$macro getName]]
        puts "clock: [$macro getName] keeps its own clock net, its capture flops have no leaf buffers"
        continue
    }
    set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $branches] 0]
    set flops [lsort -integer -index 1 $flops]

    # Take the branch one level further up, so that the capture flops stand as deep in the tree
    # as their neighbours and the macro one level before them
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set parent [[[$driver getInst] findITerm A] getNet]
    }

    # Capture roots on the branch: the kit's fanout limit of 8 leaves no room for the macro and
    # eight leaves on one net, so each root takes part of the leaves and the nearest the macro too
    set roots {}
    set leaves_per_root [expr {($cts(cluster_size) - 1)}]
    set leaf_count [expr {([llength $flops] + $cts(cluster_size) - 1) / $cts(cluster_size)}]
    set root_count [expr {($leaf_count + $leaves_per_root - 1) / $leaves_per_root}]
    for {set index 0} {$index < $root_count} {incr index} {
        set name "[$macro getName]_capture_root_$index"
        set root [odb::dbInst_create $block $root_master $name]
        set root_net [odb::dbNet_create $block $name]
        $root_net setSigType CLOCK
        [$root findITerm A] connect $parent
        [$root findITerm X] connect $root_net
        lappend roots $root $root_net
    }
    set group 0
    for {set first 0} {$first < [llength $flops]} {incr first $cts(cluster_size)} {
        set members [lrange $flops $first [expr {$first + $cts(cluster_size) - 1}]]
        set name "[$macro getName]_capture_$group"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set branch [odb::dbNet_create $block $name]
        $branch setSigType CLOCK
        set root_net [lindex $roots [expr {2 * ($group * $root_count / $leaf_count) + 1}]]
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm X] connect $branch
        set sum_x 0
        foreach member $members {
            set flop [lindex $member 0]
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $branch
            incr sum_x [lindex $member 1]
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [lindex [lindex $members 0] 2]
        $buffer setPlacementStatus PLACED
        incr group
    }
    # Place each root among its leaves, and hang the macro on the root nearest its clock pin
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach {root root_net} $roots {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach load [$root_net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $root setPlacementStatus PLACED
        set distance [expr {abs($sum_x / $count - $pin_x) + abs($sum_y / $count - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $root_net] }
    }
    $clock_pin connect [lindex $nearest 1]
    dict set capture_roots $parent [concat [expr {[dict exists $capture_roots $parent] ? [dict get $capture_roots $parent] : {}}] \
        [lmap {root root_net} $roots { set root }]]
    incr rebuilt
}
global_connect

# Remove leaf buffers that the move left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || [llength [$out getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
# Where a branch now drives more than the fanout limit, move its capture roots under a trunk
# buffer of their own
set trunks 0
dict for {parent roots} $capture_roots {
    set loads 0
    foreach iterm [$parent getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads <= $cts(cluster_size)} continue
    set name "[[lindex $roots 0] getName]_trunk"
    set trunk [odb::dbInst_create $block $root_master $name]
    set trunk_net [odb::dbNet_create $block $name]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $parent
    [$trunk findITerm X] connect $trunk_net
    set sum_x 0
    set sum_y 0
    foreach root $roots {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $trunk_net
        lassign [$root getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $trunk setLocation [expr {$sum_x / [llength $roots]}] [expr {$sum_y / [llength $roots]}]
    $trunk setPlacementStatus PLACED
    incr trunks
}
puts "clock: $trunks branches over the fanout limit got a trunk for their capture roots"
puts "clock: [join_fences] tree buffers joined their fences"
detailed_placement
puts "clock: $rebuilt macros share a tree net with their capture flops"

# Put the trunk rule on every clock net above the leaves
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [[$iterm getInst] findITerm SCD] ne "NULL"} { set leaf 1; break }
    }
    if {!$leaf} {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
puts "clock: $trunks trunk nets on the trunk rule"

# Time against the built tree; the port budgets now take their reference pins
set ::clock_tree_built 1
read_sdc constraints/lpc_top_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each leaf whose registers the tree clocks well ahead of most others. The builder leaves
# the registers near the root, such as the register file and the first stream's port registers,
# early, and a delay buffer ahead of their leaf brings them up to the rest.
set clock_pins {}
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    dict set clock_pins [get_full_name $pin] $arrival
    lappend arrivals $arrival
}
set arrivals [lsort -real $arrivals]
set floor [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $cts(early_margin)}]
set delayed 0
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set latest -1.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [string map {\\ {}} [$iterm getName]]
        if {![dict exists $clock_pins $name]} { set latest -1.0; break }
        set latest [expr {max($latest, [dict get $clock_pins $name])}]
    }
    if {$latest < 0 || $latest >= $floor} continue
    set leaf [$driver getInst]
    set steps [expr {int(ceil(($floor - $latest) / $cts(delay_step)))}]
    for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -buffer_cell $cts(delay_buffer) -load_pins [get_pins [[$leaf findITerm A] getName]] \
            -buffer_name [$leaf getName]_delay -net_name [$leaf getName]_delay
        [[$leaf findITerm A] getNet] setSigType CLOCK
        incr added
    }
    incr delayed
}
puts "clock: $delayed leaves more than $cts(early_margin) ns ahead of the median delayed by $added buffers"
puts "clock: [join_fences] delay buffers joined their fences"
detailed_placement
estimate_parasitics -placement

# Even out the tree. The builder balances the gated branches against the free ones coarsely,
# and the macros' capture roots and the delayed leaves change it after the build.
even_clock_tree $cts(even_skew)
puts "clock: [join_fences] tree buffers joined their fences after evening"
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
puts "clock: [join_fences] repair buffers joined their fences"
detailed_placement
check_placement -verbose

source flow/report_cts.tcl

write_db $results/6_cts.odb
write_def $results/6_cts.def
