# Clock slew faults

source checks/views.tcl
set output $::env(CHECK_BAD_DEF)
set expect [open $::env(CHECK_BAD_EXPECT) w]

# Swap the buffer that the clk port drives for the weakest buffer of the kit
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set root [[$block findBTerm clk] getNet]
set buffer ""
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm X] ne "NULL" && [$inst findITerm A] ne "NULL"} {
        set buffer $inst
        break
    }
}
if {$buffer eq ""} { error "the clk port drives no buffer" }
puts "slew faults: [$buffer getName] from [[$buffer getMaster] getName] to sg13g2_buf_1"
$buffer swapMaster $weak
puts $expect "slew: FAIL [$buffer getName]/X"

close $expect
write_def $output
