# Synthesis of lpc_top

set top      $::env(DESIGN_TOP)
set rtl      $::env(RTL_FILES)
set sdc      $::env(SYNTH_SDC)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set views    $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# Read the slow corner, cells first and macros last
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $views/lef/sg13g2_tech.lef

# Keep cells that layout or sign-off treat specially out of the mapping
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
              sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

# Keep every register of the text, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

read_rtl -top $top {*}$rtl
link_design $top

# Keep the instantiated clock gates, including one whose enable reads as constant
set_dont_touch [get_cells -hierarchical *u_gate_*]

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# Keep the inner stages beside the netlist as hints for the equivalence check
set stages [file rootname $netlist]_stages
synthesize -stages $stages
report_results

# Write the netlist and the reports
file mkdir $reports
write_netlist $netlist
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_checks -path_count 20 > $reports/1_synth_paths.rpt
