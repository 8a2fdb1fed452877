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
set cts_args [list -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) -apply_ndr none]
if {[info exists ::env(FLOW_HOOK_CTS)]} { source $::env(FLOW_HOOK_CTS) }
clock_tree_synthesis {*}$cts_args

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

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose

source flow/report_cts.tcl

write_db $results/6_cts.odb
write_def $results/6_cts.def
