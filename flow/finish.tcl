# Final database and timing

source flow/kit.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/7_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Check the routed layout
check_placement -verbose
check_antennas -report_file $reports/8_final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db $results/8_final.odb
write_def $results/8_final.def

# Time on extracted parasitics
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $reports/8_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock > $reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.rpt
puts "finish: setup worst slack [format %.3f [sta::worst_slack -max]] total negative slack [format %.3f [sta::total_negative_slack -max]]"
puts "finish: hold worst slack [format %.3f [sta::worst_slack -min]] total negative slack [format %.3f [sta::total_negative_slack -min]]"
