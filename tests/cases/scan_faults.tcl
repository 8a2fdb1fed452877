# Scan chain fault

source checks/views.tcl
set netlist $::env(CHECK_BAD_NETLIST)
set expect [open $::env(CHECK_BAD_EXPECT) w]

# Follow a net to the scan input of the next flip-flop, through buffers
proc next_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set onward ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} { return $inst }
            if {$pin eq "A" && [$inst findITerm X] ne "NULL" && [$inst findITerm Q] eq "NULL"} {
                set onward [[$inst findITerm X] getNet]
            }
        }
        if {$onward eq "" || $onward eq "NULL"} { return "" }
        set net $onward
    }
    return ""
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
