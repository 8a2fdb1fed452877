# Clock slew faults

source checks/views.tcl
set output $::env(CHECK_BAD_DEF)
set expect [open $::env(CHECK_BAD_EXPECT) w]

# Swap the clk tree buffer with the longest trunk for the weakest buffer of the kit
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set buffer ""
set longest 0
foreach inst [$block getInsts] {
    set output_pin [$inst findITerm X]
    if {$output_pin eq "NULL" || [$inst findITerm A] eq "NULL"} continue
    set net [$output_pin getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    if {![string match *_clk [$net getName]]} continue
    set length [[$net getWire] getLength]
    if {$length > $longest} { set longest $length; set buffer $inst }
}
if {$buffer eq ""} { error "no clk tree buffer drives a routed trunk" }
puts "slew faults: [$buffer getName] from [[$buffer getMaster] getName] to sg13g2_buf_1, trunk [ord::dbu_to_microns $longest] um"
$buffer swapMaster $weak
puts $expect "slew: FAIL [$buffer getName]/X"

close $expect
write_def $output
