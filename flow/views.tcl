# Hand-off views

set_thread_count 2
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

# Constraint text of a mode, with the lines of the common file that match a pattern left out
proc mode_constraints {mode dropped} {
    global design
    set source_line "source constraints/${design}_common.tcl"
    set file [open constraints/${design}_$mode.sdc]
    set mode_text [read $file]
    close $file
    if {[string first $source_line $mode_text] < 0} {
        error "views: constraints/${design}_$mode.sdc no longer sources constraints/${design}_common.tcl"
    }
    set file [open constraints/${design}_common.tcl]
    set common_lines [split [read $file] "\n"]
    close $file
    foreach pattern $dropped {
        set kept [lsearch -all -inline -not -regexp $common_lines $pattern]
        if {[llength $kept] == [llength $common_lines]} {
            error "views: no line of constraints/${design}_common.tcl matches '$pattern'"
        }
        set common_lines $kept
    }
    string map [list $source_line [join $common_lines "\n"]] $mode_text
}

switch -- $step {
    layout {
        source flow/kit.tcl
        read_db $results/8_final.odb
        set block [ord::get_db_block]

        # Report the outline, and where each signal pin lies
        set die [$block getDieArea]
        set width [ord::dbu_to_microns [$die dx]]
        set height [ord::dbu_to_microns [$die dy]]
        puts [format "views: die %.2f x %.2f um" $width $height]
        set sides {}
        set groups {}
        foreach port [$block getBTerms] {
            if {[$port getSigType] in {POWER GROUND}} continue
            set pins [$port getBPins]
            if {![llength $pins]} { error "views: port [$port getName] has no pin" }
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {[$box xMin] == [$die xMin]} {
                        set side west
                    } elseif {[$box xMax] == [$die xMax]} {
                        set side east
                    } elseif {[$box yMin] == [$die yMin]} {
                        set side south
                    } elseif {[$box yMax] == [$die yMax]} {
                        set side north
                    } else {
                        error "views: pin of [$port getName] on $layer lies inside the die"
                    }
                    dict incr sides "$side edge on $layer"
                    set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
                    dict lappend groups "[regsub {\[[0-9]+\]$} [$port getName] {}] $side $layer" [ord::dbu_to_microns $along]
                }
            }
        }
        dict for {place count} $sides { puts "views: $count signal pins on the $place" }
        dict for {group places} $groups {
            lassign $group name side layer
            set axis [expr {$side in {west east} ? "y" : "x"}]
            puts [format "views: pins %-16s %-5s %s, %3d from %s %.2f to %.2f um" $name $side $layer [llength $places] \
                $axis [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
        }

        # Write the abstract with every used layer blocked over the die
        set lef $handoff/$design.lef
        write_abstract_lef -bloat_occupied_layers $lef

        # Open the two top layers again where the block leaves them free. Signal routing stops at
        # Metal5, so TopMetal1 holds only the supply stripes and TopMetal2 only the straps, which are
        # the supply pins themselves.
        set stripes {}
        foreach name {VDD VSS} {
            set straps {}
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                        lappend straps [ord::dbu_to_microns [$box dy]]
                    }
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                    lappend stripes [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                        {*}[lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $corner }]]
                }
            }
            if {![llength $straps]} { error "views: $name has no TopMetal2 strap" }
            puts [format "views: supply pin %s, %d TopMetal2 straps %.2f to %.2f um wide" $name [llength $straps] \
                [tcl::mathfunc::min {*}$straps] [tcl::mathfunc::max {*}$straps]]
        }
        if {![llength $stripes]} { error "views: no TopMetal1 supply stripe in the layout" }
        set file [open $lef]
        set text [read $file]
        close $file
        set at [string first "\n  OBS\n" $text]
        if {$at < 0} { error "views: no obstructions in $lef" }
        set blockages [string range $text $at end]
        set opened [regsub -all {\n\s*LAYER (TopMetal1|TopMetal2) ;(\s*RECT[^;]*;)+} $blockages "" blockages]
        if {$opened != 2} { error "views: expected full-die TopMetal1 and TopMetal2 blockages in $lef, found $opened" }
        set blockages [string map [list "\n  END\nEND $design" "\n    LAYER TopMetal1 ;\n[join $stripes \n]\n  END\nEND $design"] $blockages]
        set text "[string range $text 0 $at-1]$blockages"
        foreach {name use} {VDD POWER VSS GROUND} {
            if {![regexp "PIN $name\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT\\s+LAYER TopMetal2 ;" $text]} {
                error "views: $lef has no $use pin $name on TopMetal2"
            }
        }
        set file [open $lef w]
        puts -nonewline $file $text
        close $file
        puts "views: TopMetal1 blocked on [llength $stripes] supply stripes, TopMetal2 left free beside the supply pins"
        written $lef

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
        set slacks [format "%.4f %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
        puts "views: $mode worst setup and hold slack $slacks"

        # Write the mode flat, with the port references that this layout resolves
        set sdc $handoff/${design}_$mode.sdc
        write_sdc $sdc

        # Let each driving cell come from the corner that reads the file, not the slow library
        set file [open $sdc]
        set lines [split [read $file] "\n"]
        close $file
        set lines [lmap line $lines { regsub {^(set_driving_cell) -library \S+ } $line {\1 } }]
        set header [list \
            "# $design, mode $mode, written flat from the final layout by make views." \
            "# The derates are the slow corner's, which also bound hold at the fast corner. At the fast corner" \
            "# the sign-off grades only clock cells late by 1.134, and at the typical corner it keeps OCV alone."]

        # Refuse anything that would not stand alone: a source, a proc, a variable or an expression
        foreach line $lines {
            if {[string match "#*" $line]} continue
            set bare [regsub -all {\{[^\{\}]*\}} $line ""]
            if {[regexp {^\s*(source|proc|set|if|foreach)\s} $line] || [string first "\$" $bare] >= 0 || [string first "\[expr" $bare] >= 0} {
                error "views: $sdc does not stand alone: $line"
            }
        }
        set file [open $sdc w]
        puts $file [join [concat $header $lines] "\n"]
        close $file
        file mkdir $handoff/work
        set file [open $handoff/work/${design}_$mode.slack w]
        puts $file $slacks
        close $file
        written $sdc
    }

    readback {
        # Read the written constraints alone and compare the slack with the project's own
        set mode $::env(VIEWS_MODE)
        source flow/kit.tcl
        read_db $results/8_final.odb
        foreach corner {slow fast} {
            read_spef -corner $corner $results/8_final_$corner.spef
        }
        read_sdc $handoff/${design}_$mode.sdc
        set slacks [format "%.4f %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
        set file [open $handoff/work/${design}_$mode.slack]
        set expected [string trim [read $file]]
        close $file
        if {$slacks ne $expected} {
            error "views: ${design}_$mode.sdc alone gives worst setup and hold slack $slacks, the project's constraints $expected"
        }
        puts "views: ${design}_$mode.sdc read alone gives the same worst slack, $slacks"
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
        set derates [expr {[info exists ::env(VIEWS_DERATES)] ? $::env(VIEWS_DERATES) : "copies"}]

        read_lef $kit/lef/sg13g2_tech.lef
        read_lef $kit/lef/sg13g2_stdcell.lef
        read_lef $kit/lef/$macro_master.lef

        # The model is written with one corner loaded. With several, every model gets the slow
        # clock-to-output.
        switch -- $derates {
            copies {
                # Derate the kit's views instead of the session. The model writer leaves every
                # session derate out of its clock-to-output and clock tree arcs, but it takes the
                # libraries' own delays into all arcs, so the early copy stands for the early derate
                # and the late copy for the late one, and the session sets none.
                source flow/derates.tcl
                set factors [long_life_factors $corner]
                set early [dict get $factors early,cell,data]
                set late [dict get $factors late,cell,clock]
                if {[dict get $factors early,cell,clock] != $early} {
                    error "views: the early derate of clock cells differs from that of data cells at the $corner corner"
                }
                if {[dict get $factors late,cell,data] != $late} {
                    # At the fast corner only clock cells take the long-life grade. A copy cannot
                    # tell them from data cells of the same master, so every late cell takes it:
                    # the capture clock of a hold check needs it, and late data paths at this
                    # corner come out pessimistic.
                    puts [format "views: %s late data cells graded %.3f like the clock cells, against %.3f in sign-off" \
                        $corner $late [dict get $factors late,cell,data]]
                }
                puts [format "views: %s cell delays early %.3f, late %.3f; net derates (early %.3f, late %.3f) not carried" \
                    $corner $early $late [dict get $factors early,net,data] [dict get $factors late,net,data]]
                foreach name [list $cells $macros] {
                    foreach side {early late} analysis {min max} {
                        set copy $handoff/derated/${name}_$side.lib
                        set tables [write_derated $kit/lib/$name.lib $copy [set $side] _$side]
                        puts "views: $copy, $tables delay tables scaled by [format %.3f [set $side]]"
                        read_liberty -$analysis $copy
                    }
                }
                set dropped {{^\s*set_driving_cell\s} {^\s*source constraints/long_life.tcl\s*$}}
            }
            session {
                # Apply the long-life derates in the session, as the timer does. Kept to show the
                # model check failing: the clock-to-output and clock tree arcs come out underated.
                read_liberty $kit/lib/$cells.lib
                read_liberty $kit/lib/$macros.lib
                set ::env(FLOW_TIMING_ROLE) $corner
                set dropped {{^\s*set_driving_cell\s}}
            }
            default {
                error "views: unknown VIEWS_DERATES '$derates', expected copies or session"
            }
        }
        read_db $results/8_final.odb
        read_spef $results/$parasitics

        # Write the model's own copy of the constraints. The port driving cell is left out, since
        # the model would otherwise count the slow library's buffer into every input arc, and the
        # chip adds its own driver again.
        set text [mode_constraints func $dropped]
        if {$derates eq "copies" && [regexp {set_timing_derate} $text]} {
            error "views: the model constraints still set a derate"
        }
        file mkdir $handoff/work
        set model_sdc $handoff/work/${design}_func_$corner.sdc
        set file [open $model_sdc w]
        puts -nonewline $file $text
        close $file

        set ::clock_tree_built 1
        read_sdc $model_sdc
        set_propagated_clock [all_clocks]
        puts "views: $corner setup worst slack [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"

        write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
        written $handoff/${design}_$corner.lib
    }

    default {
        error "views: unknown step '$step', expected layout, constraints, readback or model"
    }
}
