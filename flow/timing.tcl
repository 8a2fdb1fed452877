# Constraints and wire values for a layout step

# Read the functional constraints; both corners load at once, so the slow-corner derates stand
set ::env(FLOW_TIMING_ROLE) all
read_sdc constraints/lpc_top_func.sdc

# Free the scan controls so that repair also sees the shift paths and the scan enable tree.
# Sign-off holds them per mode; the flow must not take the functional value as a constant.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Set wire values from the platform's correlation
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Take via resistance from the technology LEF (20 ohms a cut, 4.0 and 2.2 on the top vias), as
# sign-off's extraction does. The platform's correlation sets a tenth of that, which hid clock skew.
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}
if {[info exists ::env(FLOW_HOOK_ESTIMATE)]} { source $::env(FLOW_HOOK_ESTIMATE) }

# Keep cells out of repair that the flow or sign-off treat specially
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
              sg13g2_ebufn_* sg13g2_einvn_*}
