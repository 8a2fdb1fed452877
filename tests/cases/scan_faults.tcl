# Scan chain fault

source checks/views.tcl
source checks/scan_trace.tcl
set netlist $::env(CHECK_BAD_NETLIST)
set expect [open $::env(CHECK_BAD_EXPECT) w]

# Follow a net to the scan input of the next flip-flop
proc next_flop {net} {
    lassign [scan_sinks $net ""] flops reaches
    if {[llength $flops] != 1} { return "" }
    return [lindex $flops 0]
}

# Walk ten flops into chain 3, then take the eleventh flop out of the chain by feeding
# the twelfth from the same scan input, which shortens the chain by one
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set step 0} {$step < 10} {incr step} {
    set flop [next_flop $net]
    if {$flop eq ""} { error "chain 3 ends before flop $step" }
    set net [[$flop findITerm Q] getNet]
}
set skipped [next_flop $net]
set after [next_flop [[$skipped findITerm Q] getNet]]
if {$skipped eq "" || $after eq ""} { error "chain 3 is too short" }
set input [[$skipped findITerm SCD] getNet]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $input
puts "scan faults: [$skipped getName] bypassed in chain 3"
puts $expect "scan: FAIL chain 3 "
puts $expect "scan: FAIL "

close $expect
write_verilog $netlist
