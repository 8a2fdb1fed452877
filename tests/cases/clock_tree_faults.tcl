# Clock tree faults

source checks/views.tcl
source checks/clock_network.tcl
set output $::env(CHECK_BAD_DEF)
set expect [open $::env(CHECK_BAD_EXPECT) w]

# Slow one branch: swap every buffer between its sink and the nearest clock gate or the
# port for the kit's longest delay cell
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set network [clock_network clk]
set sink [lindex [dict get $network sinks] 0]
set net [$sink getNet]
while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} break
    puts "tree faults: [$inst getName] from [[$inst getMaster] getName] to [$delay getName]"
    $inst swapMaster $delay
    set net [[$inst findITerm A] getNet]
}
puts "tree faults: branch to [$sink getName]"
puts $expect "tree: FAIL insertion"
puts $expect "tree: FAIL skew"

close $expect
write_def $output
