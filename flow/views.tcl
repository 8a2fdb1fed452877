# Hand-off views

set results $::env(FLOW_RESULTS)
set handoff $::env(VIEWS_DIR)
set design $::env(DESIGN_TOP)
set step $::env(VIEWS_STEP)

# Fail on a missing or empty view
proc written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
    puts "views: wrote $path ([file size $path] bytes)"
}

switch -- $step {
    layout {
        # Read the final layout
        source flow/kit.tcl
        read_db $results/8_final.odb

        # Write the abstract with every used layer blocked over the die, since no chip wiring may cross it
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
        written $handoff/$design.lef

        # Find the physical-only masters by query: cells without a signal pin, such as fill and decap
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
                if {[lsearch -all -not -regexp $types {^(POWER|GROUND)$}] eq ""} {
                    lappend physical [$master getName]
                }
            }
        }
        puts "views: physical-only cells left out of the logic netlist: $physical"

        # Write the logic netlist, and the physical one with supplies and fill for LVS
        write_verilog -remove_cells $physical $handoff/$design.v
        written $handoff/$design.v
        write_verilog -include_pwr_gnd $handoff/${design}_physical.v
        written $handoff/${design}_physical.v
    }

    constraints {
        # Read the final layout with both corners' parasitics
        set mode $::env(VIEWS_MODE)
        source flow/kit.tcl
        read_db $results/8_final.odb
        foreach corner {slow fast} {
            read_spef -corner $corner $results/8_final_$corner.spef
        }

        # Read the mode as the final step times it
        set ::clock_tree_built 1
        set ::env(FLOW_TIMING_ROLE) all
        read_sdc constraints/${design}_$mode.sdc
        set_propagated_clock [all_clocks]

        # Write the mode flat, with the port references that this layout resolves
        write_sdc $handoff/${design}_$mode.sdc
        written $handoff/${design}_$mode.sdc
    }

    model {
        # Pick the views of the corner
        set corner $::env(VIEWS_CORNER)
        set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
        set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
        set corners [dict create \
            slow    [list sg13g2_stdcell_slow_1p08V_125C ${macro_master}_slow_1p08V_125C 8_final_slow.spef] \
            typical [list sg13g2_stdcell_typ_1p20V_25C ${macro_master}_typ_1p20V_25C 8_final.spef] \
            fast    [list sg13g2_stdcell_fast_1p32V_m40C ${macro_master}_fast_1p32V_m55C 8_final_fast.spef]]
        if {![dict exists $corners $corner]} {
            error "views: unknown corner '$corner', expected one of [dict keys $corners]"
        }
        lassign [dict get $corners $corner] cells macros parasitics

        # Read one corner alone. With several loaded, every model gets the slow clock-to-output.
        read_lef $kit/lef/sg13g2_tech.lef
        read_lef $kit/lef/sg13g2_stdcell.lef
        read_lef $kit/lef/$macro_master.lef
        read_liberty $kit/lib/$cells.lib
        read_liberty $kit/lib/$macros.lib
        read_db $results/8_final.odb
        read_spef $results/$parasitics

        # Drop the port driving cell from the functional constraints. The model would otherwise count
        # the slow library's buffer into every input arc, and the chip adds its own driver again.
        set source_line "source constraints/${design}_common.tcl"
        set file [open constraints/${design}_func.sdc]
        set mode_text [read $file]
        close $file
        if {[string first $source_line $mode_text] < 0} {
            error "views: constraints/${design}_func.sdc no longer sources constraints/${design}_common.tcl"
        }
        set file [open constraints/${design}_common.tcl]
        set common_lines [split [read $file] "\n"]
        close $file
        set kept [lsearch -all -inline -not -regexp $common_lines {^\s*set_driving_cell\s}]
        if {[llength $kept] == [llength $common_lines]} {
            error "views: no set_driving_cell line found in constraints/${design}_common.tcl"
        }

        # Write the model's own copy of the constraints
        file mkdir $handoff/work
        set model_sdc $handoff/work/${design}_func_$corner.sdc
        set file [open $model_sdc w]
        puts -nonewline $file [string map [list $source_line [join $kept "\n"]] $mode_text]
        close $file

        # Apply the long-life derates of this corner with the constraints
        set ::clock_tree_built 1
        set ::env(FLOW_TIMING_ROLE) $corner
        read_sdc $model_sdc
        set_propagated_clock [all_clocks]
        puts "views: $corner setup worst slack [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"

        # Write the model. Note that its checks and clock-tree arcs carry the derates, while its
        # clock-to-output arcs come out without them (tools/README.rst gives the figures).
        write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
        written $handoff/${design}_$corner.lib
    }

    default {
        error "views: unknown step '$step', expected layout, constraints or model"
    }
}
