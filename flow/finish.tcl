# Final database and timing

source flow/kit.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/7_eco.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Check the routed layout
check_placement -verbose
check_antennas -report_file $reports/8_final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Rename each net that repair gave its driver's name. A Verilog netlist cannot hold a wire and
# an instance of one name, and the scan enable and reset trees come out of the tree step so.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "finish: $renamed nets renamed apart from their drivers"

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db $results/8_final.odb
write_def $results/8_final.def

# Extract parasitics with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $results/8_final.spef

# Read them into the timer for each corner. Extraction alone leaves the timer without wires, and
# the final slack would then be read on pin loads only. The kit's maximum and minimum extraction
# sets lie about 12% from nominal, so the slow corner takes 1.12 times the capacitance and the fast 0.88.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $results/8_final.spef]
    set text [read $file]
    close $file
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "no capacitance unit in $results/8_final.spef" }
    set file [open $results/8_final_$corner.spef w]
    puts -nonewline $file $text
    close $file
    read_spef -corner $corner $results/8_final_$corner.spef
}

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.rpt
puts "finish: setup worst slack [format %.3f [sta::worst_slack -max]] total negative slack [format %.3f [sta::total_negative_slack -max]]"
puts "finish: hold worst slack [format %.3f [sta::worst_slack -min]] total negative slack [format %.3f [sta::total_negative_slack -min]]"
