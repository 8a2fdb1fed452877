# Power grid

source flow/kit.tcl
source flow/settings/grid.tcl
set results $::env(FLOW_RESULTS)

read_db $results/2_floorplan.odb

# Supply connections of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 stripes, TopMetal2 straps as pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(tm1_width) -pitch $grid(tm1_pitch) \
    -offset $grid(tm1_offset) -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $grid(tm2_width) -pitch $grid(tm2_pitch) \
    -offset $grid(tm2_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid: Metal5 straps join the macro pins on Metal4 to TopMetal1
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer Metal5 -width $grid(macro_width) -pitch $grid(macro_pitch) \
    -offset $grid(macro_offset)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

write_db $results/3_grid.odb
