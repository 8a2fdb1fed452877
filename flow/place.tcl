# Placement

source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/4_scan.odb
source flow/timing.tcl

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place(density)

# Repair slew, capacitance and fanout, which also builds the scan enable and reset trees
estimate_parasitics -placement
repair_design

# Legalise
detailed_placement -max_displacement $place(max_displacement)
improve_placement
check_placement -verbose

source flow/report_place.tcl

write_db $results/5_place.odb
write_def $results/5_place.def
