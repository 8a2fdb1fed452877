# Constraints and parasitics for the timing checks

set mode $::env(CHECK_MODE)
set sdc constraints/lpc_top_$mode.sdc
if {![file exists $sdc]} { error "no constraints for mode '$mode' at $sdc" }

# Read the mode's constraints against the built tree, with the corner's own derates
set ::env(FLOW_TIMING_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Extract a routed layout, and estimate one that has no signal wires yet
source $views/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $views/rcx_patterns.rules -for_timing
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
