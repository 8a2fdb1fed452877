# Lane change for manual switch to working

# The Release 1.1 evaluation stays in place. The stored command is shown to it as a manual switch
# to protection when the connection holds or is given MS-W, so that it ranks the request at step 7,
# and its results are then corrected where the change differs: the command field (MS-W kept,
# manual switches cancelled), the signal of MS-W and of an exercise, the answer to a far-end
# exercise, the rank of a far-end RR, and the pending updates that follow from those. Each
# correction is a multiplexer in front of a state-word, status or output register pin, whose
# select is true only in the case that it corrects.

# Gates of the change, by kind: master, input pins in order, output pin
set eco_gates {
    inv   {sg13g2_inv_1   {A}           Y}
    buf   {sg13g2_buf_2   {A}           X}
    and2  {sg13g2_and2_1  {A B}         X}
    and3  {sg13g2_and3_1  {A B C}       X}
    and4  {sg13g2_and4_1  {A B C D}     X}
    or2   {sg13g2_or2_1   {A B}         X}
    or3   {sg13g2_or3_1   {A B C}       X}
    or4   {sg13g2_or4_1   {A B C D}     X}
    nor2  {sg13g2_nor2_1  {A B}         Y}
    nor3  {sg13g2_nor3_1  {A B C}       Y}
    nor4  {sg13g2_nor4_1  {A B C D}     Y}
    andn  {sg13g2_nor2b_1 {A B_N}       Y}
    xor2  {sg13g2_xor2_1  {A B}         X}
    xnor2 {sg13g2_xnor2_1 {A B}         Y}
    ao21  {sg13g2_a21o_1  {A1 A2 B1}    X}
    mux2  {sg13g2_mux2_1  {A0 A1 S}     X}
}

# Add one gate of the change with its output net, and return the net. The name carries the lane.
proc gate {kind name args} {
    set block [ord::get_db_block]
    lassign [dict get $::eco_gates $kind] master pins output
    if {[llength $args] != [llength $pins]} { error "eco: gate $name ($kind) takes [llength $pins] inputs" }
    set full "eco_$::eco_unit\_$name"
    if {[$block findInst $full] ne "NULL"} { error "eco: $full exists already" }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $full]
    foreach pin $pins net $args {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block ${full}_net]
    [$inst findITerm $output] connect $net
    lappend ::eco_cells $inst
    return $net
}

# Output of a register, found by its name, through a buffer of the change beside the register.
# The buffer keeps the change's wires off the register's own net, whose paths are Release 1.1's.
proc register_q {name} {
    set tap "tap[incr ::eco_taps]"
    set net [gate buf $tap [register_net $name]]
    edge $tap
    return $net
}

# The register's own output net
proc register_net {name} {
    set block [ord::get_db_block]
    foreach suffix {{$_DFF_P_} {$_DFFE_PP_} {$_DFF_PP0_} {$_DFF_PP1_} {$_DFFE_PP0P_}} {
        set inst [$block findInst $name$suffix]
        if {$inst ne "NULL"} { return [[$inst findITerm Q] getNet] }
    }
    error "eco: no register $name"
}
set eco_taps 0

# Bit of a vector register, as synthesis names it
proc bit {name index} {
    return "$name\\\[$index\\\]"
}

# Pin of a register or macro
proc register_pin {name pin} {
    set block [ord::get_db_block]
    foreach suffix {{} {$_DFF_P_} {$_DFFE_PP_} {$_DFF_PP0_} {$_DFF_PP1_}} {
        set inst [$block findInst $name$suffix]
        if {$inst ne "NULL"} { return [$inst findITerm $pin] }
    }
    error "eco: no instance $name"
}

# Mark a gate as one that sits at a pin of the start, which placement puts beside that pin
proc edge {name} {
    lappend ::eco_edge_cells [[ord::get_db_block] findInst "eco_$::eco_unit\_$name"]
}

# Put a multiplexer in front of a pin: the pin takes value where select is high
proc correct {pin select value name} {
    set old [$pin getNet]
    $pin disconnect
    set net [gate mux2 $name $old $value $select]
    edge $name
    $pin connect $net
    return $net
}

# Put a gate that clears the pin's value where clear is high
proc clear_pin {pin clear name} {
    set old [$pin getNet]
    $pin disconnect
    set net [gate andn $name $clear $old]
    edge $name
    $pin connect $net
    return $net
}

# Whether a load lies on a scan path: a scan data input, or a buffer, inverter or delay cell
# whose outputs lead to scan data inputs alone
proc scan_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { return 0 }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set loads 0
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output} continue
            if {![scan_load $load]} { return 0 }
            incr loads
        }
        if {$loads == 0} { return 0 }
    }
    return 1
}

# Whether a buffer or delay cell drives a scan data input through such cells
proc shared_with_scan {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        foreach load [[$output getNet] getITerms] {
            if {$load ne $output && [scan_load $load]} { return 1 }
        }
    }
    return 0
}

# Move every load of a net to a new net, but the scan path and the change's own gates, so that
# shifting never passes through the change. A buffer or delay cell that drives both scan and
# other loads stays on the scan path, and its other loads move to the new net.
proc move_loads {from to} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match "eco_*" [$inst getName]]} continue
        if {[scan_load $iterm]} continue
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [shared_with_scan $inst]} {
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            incr moved [move_loads [$output getNet] $to]
            continue
        }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    if {$moved == 0} { error "eco: no load of [$from getName] moved" }
    return $moved
}

proc change_lane {lane} {
    set ::eco_unit lane$lane
    set block [ord::get_db_block]
    set unit "g_lane\\\[$lane\\\].u_lane"
    set bank [$block findInst "$unit.u_bank.u_macro"]
    if {$bank eq "NULL"} { error "eco: no state bank in lane $lane" }

    # Registers that the change reads
    set hit [register_q $unit.u_events.command_hit]
    foreach index {0 1 2 3 4 5 6 7 8 9} {
        set d$index [register_q [bit $unit.u_events.slot_command $index]]
    }
    set op0 [register_q [bit $unit.u_events.slot_command 23]]
    set op1 [register_q [bit $unit.u_events.slot_command 24]]
    foreach index {0 4 5 6 7 8 9 10 11 12 17 18 19 20 21 22 23 24 29 30 31 32 33 34 35 36 37 38 39
                   44 46 47 48 49 50 51 52 53 54 55 56 57} {
        set r$index [register_q [bit $unit.rd_data $index]]
    }
    set event_hit [register_q $unit.u_events.event_hit]
    set event_aps_valid [register_q $unit.u_events.event_aps_valid]
    foreach index {0 1 2 3} {
        set level_in$index [register_q [bit $unit.u_events.event_level $index]]
        set rise_in$index [register_q [bit $unit.u_events.event_rise $index]]
    }
    for {set index 0} {$index < 24} {incr index} {
        set aps$index [register_q [bit $unit.u_events.event_aps $index]]
    }
    foreach {name offset} {flag_gen 0 flag_kind0 1 flag_kind1 2 flag_expired 3} {
        set $name [register_q [bit u_timer.timer_flag [expr {4 * $lane + $offset}]]]
    }
    set step_write [register_q $unit.step_write]
    set map_valid [register_q $unit.map_valid]
    foreach stream {0 1 2 3} {
        set busy$stream [register_q [bit $unit.aps_busy $stream]]
    }
    set stream_low [register_q [bit u_sweep.access_index 7]]
    set stream_high [register_q [bit u_sweep.access_index 8]]

    # The initial-sweep flag resets to 1 and its flop resets to 0, so the flop holds the complement
    set init_flop [$block findInst "$unit.init\$_DFF_PP1_"]
    if {$init_flop eq "NULL" || ![string match sg13g2_sdfrbpq* [[$init_flop getMaster] getName]]} {
        error "eco: lane $lane has no initial-sweep flop that holds the complement"
    }
    set init [gate inv init [[$init_flop findITerm Q] getNet]]

    # Visit and the enables of the lane's output registers
    set visit [gate andn visit $init $step_write]
    set map_open [gate andn map_open $map_valid $visit]

    # Command of the visit, with MS-W written or kept
    set operator [gate andn operator $op1 $op0]
    set config [gate nor3 config $op1 $op0 [gate inv no_hit $hit]]
    set written [gate and3 written $hit $operator [gate inv not_d21 [gate and2 d21 $d2 $d1]]]
    set command0 [gate mux2 command0 $r47 $d0 $written]
    set command1 [gate mux2 command1 $r48 $d1 $written]
    set command2 [gate mux2 command2 $r49 $d2 $written]
    set clear [gate and3 clear $hit $operator [gate nor3 data0 $d2 $d1 $d0]]
    set switch_working [gate and3 switch_working $command2 [gate inv command1_low $command1] $command0]
    set manual [gate and2 manual $command0 [gate xor2 manual_code $command1 $command2]]
    set exercise_command [gate and2 exercise_command $command2 [gate nor2 exercise_code $command1 $command0]]
    set no_command [gate or2 no_command [gate and2 command_high $command2 $command1] \
                        [gate nor3 command_none $command2 $command1 $command0]]

    # Show MS-W to the evaluation as MS-P (command 3), kept or written: a written 5 is ignored
    # there, so the stored command is shown in its place
    foreach index {47 48 49} {
        set q$index [register_net [bit $unit.rd_data $index]]
    }
    set written5 [gate and4 written5 $hit $operator [gate andn data5_low $d1 $d0] $d2]
    set stored5 [gate and3 stored5 $q49 [gate inv stored5_mid $q48] $q47]
    set shown [gate or2 shown $written5 $stored5]
    move_loads $q47 [gate or2 shown47 $q47 $shown]
    move_loads $q48 [gate or2 shown48 $q48 $shown]
    move_loads $q49 [gate andn shown49 $shown $q49]
    foreach name {shown47 shown48 shown49} {
        edge $name
    }

    # Configuration of the visit
    set enable [gate mux2 enable $r0 $d0 $config]
    set arch [gate mux2 arch $r4 $d1 $config]
    set revertive [gate mux2 revertive $r5 $d2 $config]
    set enable_rise [gate andn enable_rise $r0 $enable]
    set type_changed [gate or2 type_changed [gate xor2 arch_changed $arch $r4] [gate xor2 revertive_changed $revertive $r5]]

    # Effective defects: any of them is a request above MS
    set holdoff_kept [gate and2 holdoff_kept [gate nor4 holdoff_kept_low $r6 $r7 $r8 $r9] [gate nor3 holdoff_kept_high $r10 $r11 $r12]]
    set holdoff_set [gate and2 holdoff_set [gate nor4 holdoff_set_low $d3 $d4 $d5 $d6] [gate nor3 holdoff_set_high $d7 $d8 $d9]]
    set holdoff_zero [gate mux2 holdoff_zero $holdoff_kept $holdoff_set $config]
    set timer_expired [gate and4 timer_expired $flag_expired [gate xnor2 same_gen $flag_gen $r52] \
                           [gate xnor2 same_kind0 $flag_kind0 $r53] [gate xnor2 same_kind1 $flag_kind1 $r54]]
    set holdoff_expired [gate and3 holdoff_expired $timer_expired $r53 [gate inv kind_low $r54]]
    set wtr_expired [gate and3 wtr_expired $timer_expired $r54 [gate inv kind_high $r53]]
    set levels {}
    set rises {}
    set kept {}
    foreach index {0 1 2 3} {
        set level [gate mux2 level$index [set r[expr {17 + $index}]] [set level_in$index] $event_hit]
        lappend levels $level
        lappend rises [gate and2 rise$index $event_hit [set rise_in$index]]
        lappend kept [gate and2 kept$index $level [set r[expr {21 + $index}]]]
    }
    set any_level [gate or4 any_level {*}$levels]
    set any_raised [gate or2 any_raised $any_level [gate or4 any_rise {*}$rises]]
    set any_held [gate mux2 any_held [gate or4 any_kept {*}$kept] $any_level $holdoff_expired]
    set defect [gate and2 defect $enable [gate mux2 any_defect $any_held $any_raised $holdoff_zero]]

    # Far end after the visit's message
    set received [gate and2 received $event_hit $event_aps_valid]
    set code_bad [gate or3 code_bad [gate and4 code3 [gate inv code3_high $aps23] [gate inv code3_mid $aps22] $aps21 $aps20] \
                      [gate and4 code6 [gate inv code6_high $aps23] $aps22 $aps21 [gate inv code6_low $aps20]] \
                      [gate and3 code8 $aps23 [gate inv code8_low $aps20] [gate inv code8_mid [gate and2 code8_pair $aps22 $aps21]]]]
    set signal_high [gate or4 signal_high [gate or4 signal_high0 $aps9 $aps10 $aps11 $aps12] [gate or3 signal_high1 $aps13 $aps14 $aps15] \
                         [gate or4 bridged_high0 $aps1 $aps2 $aps3 $aps4] [gate or3 bridged_high1 $aps5 $aps6 $aps7]]
    set message_good [gate nor2 message_good $code_bad $signal_high]
    set type_match [gate and3 type_match $aps19 $aps17 [gate xnor2 type_arch $aps18 $arch]]
    set accepted [gate and3 accepted $received $message_good $type_match]
    set far_request0 [gate mux2 far_request0 $r36 $aps20 $accepted]
    set far_request1 [gate mux2 far_request1 $r37 $aps21 $accepted]
    set far_request2 [gate mux2 far_request2 $r38 $aps22 $accepted]
    set far_request3 [gate mux2 far_request3 $r39 $aps23 $accepted]
    set far_signal [gate mux2 far_signal $r44 $aps8 $accepted]
    set far_kept [gate and3 far_kept $r46 [gate nor3 far_kept_flags $r50 $r51 $received] $enable]
    set far_active [gate or2 far_active [gate and2 far_accepted $enable $accepted] $far_kept]

    # Wait-to-restore state, which holds above an exercise
    set last_switched [gate and4 last_switched $r35 [gate inv no_r34 $r34] $r32 $r29]
    set sent_wtr [gate and4 sent_wtr [gate inv sent_wtr3 $r35] $r34 [gate inv sent_wtr1 $r33] $r32]
    set wtr_held [gate or2 wtr_held $last_switched [gate andn wtr_running $wtr_expired $sent_wtr]]
    set wtr [gate and3 wtr [gate andn wtr_kept $clear $revertive] $wtr_held $enable]

    # Cases that the change corrects
    set far_above_ms [gate and2 far_above_ms $far_active $far_request3]
    set far_ms [gate and4 far_ms [gate inv far_ms3 $far_request3] $far_request2 $far_request1 $far_request0]
    set far_ms_protection [gate and3 far_ms_protection $far_active $far_ms $far_signal]
    set msw_enabled [gate and2 msw_enabled $switch_working $enable]
    set cancel [gate and3 cancel $manual $enable [gate or2 above_ms $defect $far_above_ms]]
    set far_above_exer [gate and2 far_above_exer $far_active \
                            [gate or2 far_above_exer_code $far_request3 [gate and2 far_above_exer_low $far_request2 [gate or2 far_exer_low $far_request1 $far_request0]]]]
    set low_local [gate and4 low_local $no_command $enable [gate inv low_free $wtr] $far_active]
    set far_low [gate inv far_low $far_request3]

    # Each case holds where no effective defect is above it, which is the last input to settle
    set yields [gate andn yields $defect [gate and2 yields_early $msw_enabled $far_ms_protection]]
    set msw_top [gate andn msw_top $defect [gate and2 msw_top_early $msw_enabled [gate nor2 msw_kept $far_above_ms $far_ms_protection]]]
    set exercise [gate andn exercise $defect [gate and4 exercise_early $exercise_command $enable [gate inv exercise_free $wtr] [gate inv exercise_kept $far_above_exer]]]
    set far_exercise [gate andn far_exercise $defect [gate and4 far_exercise_early $low_local $far_low $far_request2 [gate nor2 far_exer_code $far_request1 $far_request0]]]
    set far_rr [gate andn far_rr $defect [gate and4 far_rr_early $low_local [gate nor2 far_rr_code $far_request3 $far_request2] $far_request1 [gate inv far_rr_low $far_request0]]]

    # Do-not-revert state, which a far-end RR no longer hides
    set sent_dnr [gate and2 sent_dnr [gate nor3 sent_dnr321 $r35 $r34 $r33] $r32]
    set exercise_switched [gate and3 exercise_switched [gate nor2 exer_switched30 $r33 $r32] [gate andn exer_switched32 $r35 $r34] $r29]
    set dnr_held [gate or3 dnr_held $last_switched $sent_dnr $exercise_switched]
    set dnr [gate and3 dnr [gate nor2 dnr_blocked $revertive $clear] $dnr_held $enable]
    set far_rr_dnr [gate and2 far_rr_dnr $far_rr $dnr]

    # Corrected signal: 0 for MS-W, the selector for an exercise, 1 for DNR behind a far RR
    set signal_case [gate or3 signal_case $msw_top $exercise $far_rr]
    set signal [gate or2 signal [gate and2 exercise_signal $exercise $r30] $far_rr_dnr]
    set bridge [gate mux2 bridge $enable $signal $arch]

    # Corrected transmitted request: NR when MS-W yields, RR for a far exercise, DNR behind a far RR
    set tx_case [gate or3 tx_case $yields $far_exercise $far_rr]

    # Transmitted and map changes of each corrected case against the old word
    set old_ms [gate and4 old_ms [gate inv old_ms3 $r35] $r34 $r33 $r32]
    set old_nr [gate nor4 old_nr $r35 $r34 $r33 $r32]
    set old_exer [gate and3 old_exer [gate inv old_exer3 $r35] $r34 [gate nor2 old_exer01 $r33 $r32]]
    set old_rr [gate and3 old_rr [gate nor2 old_rr32 $r35 $r34] $r33 [gate inv old_rr0 $r32]]
    set tx_msw [gate or3 tx_msw [gate inv new_ms $old_ms] $r29 $type_changed]
    set tx_yield [gate or3 tx_yield [gate inv new_nr $old_nr] [gate inv signal_rises $r29] $type_changed]
    set tx_exercise [gate or3 tx_exercise [gate inv new_exer $old_exer] [gate xor2 selector_sent $r30 $r29] $type_changed]
    set tx_far_exercise [gate or3 tx_far_exercise [gate inv new_rr $old_rr] [gate xor2 far_signal_sent $far_signal $r29] $type_changed]
    set tx_dnr [gate mux2 tx_dnr [gate andn nr_sent $r29 $old_nr] [gate and2 dnr_sent $sent_dnr $r29] $dnr]
    set tx_far_rr [gate or2 tx_far_rr [gate inv new_dnr $tx_dnr] $type_changed]
    set map_msw [gate or2 map_msw $r30 [gate xor2 bridge_msw [gate andn bridge_working $arch $enable] $r31]]
    set map_yield [gate or2 map_yield [gate inv selector_rises $r30] [gate xor2 bridge_yield [gate or2 bridge_protection $arch $enable] $r31]]
    set map_exercise [gate xor2 map_exercise [gate mux2 bridge_exercise $enable $r30 $arch] $r31]
    set map_far_exercise [gate or2 map_far_exercise [gate xor2 selector_far $far_signal $r30] [gate xor2 bridge_far [gate mux2 bridge_far_exercise $enable $far_signal $arch] $r31]]
    set map_far_rr [gate or2 map_far_rr [gate xor2 selector_dnr $dnr $r30] [gate xor2 bridge_dnr [gate mux2 bridge_far_rr $enable $dnr $arch] $r31]]

    # Free output registers of the written connection
    set stream_free {}
    foreach stream {0 1 2 3} high {0 0 1 1} low {0 1 0 1} {
        set high_net [expr {$high ? $stream_high : [gate inv stream$stream\_high $stream_high]}]
        set low_net [expr {$low ? $stream_low : [gate inv stream$stream\_low $stream_low]}]
        lappend stream_free [gate and3 free$stream $high_net $low_net [gate inv idle$stream [set busy$stream]]]
    }
    set aps_free [gate or4 aps_free {*}$stream_free]

    # Pending updates of the corrected cases. The parts that no case changes, and each case's
    # own part, settle first, and the case then picks its part.
    set any [gate or4 any $msw_top $exercise $far_rr [gate or2 any_tx $yields $far_exercise]]
    set tx_kept [gate and2 tx_kept $enable [gate or2 tx_kept_or $r55 $enable_rise]]
    set map_kept [gate or2 map_kept $r56 $enable_rise]
    set recheck [[$bank findITerm "A_DIN\[57\]"] getNet]
    set pending_kept [gate or3 pending_kept [gate andn tx_kept_held $aps_free $tx_kept] \
                          [gate and2 map_kept_held $map_kept $map_valid] $recheck]
    set tx_parts {}
    set map_parts {}
    set pending_parts {}
    foreach name {msw_top yields exercise far_exercise far_rr} \
            case [list $msw_top $yields $exercise $far_exercise $far_rr] \
            tx [list $tx_msw $tx_yield $tx_exercise $tx_far_exercise $tx_far_rr] \
            map [list $map_msw $map_yield $map_exercise $map_far_exercise $map_far_rr] {
        lappend tx_parts [gate and2 tx_part_$name $case $tx]
        lappend map_parts [gate and2 map_part_$name $case $map]
        set change [gate or2 pending_change_$name [gate andn held_change_$name $aps_free $tx] [gate and2 map_change_$name $map $map_valid]]
        lappend pending_parts [gate and2 pending_part_$name $case $change]
    }
    set tx_pending [gate or2 tx_pending $tx_kept [gate or3 tx_changed [gate or2 tx_changed_ms {*}[lrange $tx_parts 0 1]] \
                                                      [gate or2 tx_changed_exer {*}[lrange $tx_parts 2 3]] [lindex $tx_parts 4]]]
    set map_pending [gate or2 map_pending $map_kept [gate or3 map_changed [gate or2 map_changed_ms {*}[lrange $map_parts 0 1]] \
                                                        [gate or2 map_changed_exer {*}[lrange $map_parts 2 3]] [lindex $map_parts 4]]]
    set pending_new [gate or2 pending_new $pending_kept [gate or3 pending_changed [gate or2 pending_changed_ms {*}[lrange $pending_parts 0 1]] \
                                                            [gate or2 pending_changed_exer {*}[lrange $pending_parts 2 3]] [lindex $pending_parts 4]]]
    set tx_held [gate andn tx_held $aps_free $tx_pending]
    set tx_sent [gate and2 tx_sent $tx_pending $aps_free]
    set map_held [gate and2 map_held $map_pending $map_valid]
    set map_sent [gate and2 map_sent $map_pending $visit]
    set pending_old [gate or3 pending_old $r55 $r56 $r57]

    # Selects, one for each register enable and case
    set data_signal [gate andn data_signal $init $signal_case]
    set data_tx [gate andn data_tx $init $tx_case]
    set data_far_rr [gate andn data_far_rr $init $far_rr]
    set data_any [gate andn data_any $init $any]
    set status_signal [gate and2 status_signal $hit $signal_case]
    set status_tx [gate and2 status_tx $hit $tx_case]
    set status_far_rr [gate and2 status_far_rr $hit $far_rr]
    set status_any [gate and2 status_any $hit $any]
    set visit_signal [gate and2 visit_signal $visit $signal_case]
    set visit_tx [gate and2 visit_tx $visit $tx_case]
    set visit_any [gate and2 visit_any $visit $any]
    set open_signal [gate and2 open_signal $map_open $signal_case]

    # Signal, selector and bridge at the bank, the status and the output registers
    set pin29 [$bank findITerm "A_DIN\[29\]"]
    set pin30 [$bank findITerm "A_DIN\[30\]"]
    if {[$pin29 getNet] eq [$pin30 getNet]} {
        $pin30 disconnect
        $pin30 connect [correct $pin29 $data_signal $signal data29]
    } else {
        correct $pin29 $data_signal $signal data29
        correct $pin30 $data_signal $signal data30
    }
    correct [$bank findITerm "A_DIN\[31\]"] $data_signal $bridge data31
    correct [register_pin [bit $unit.status_fields 29] D] $status_signal $signal status29
    correct [register_pin [bit $unit.status_fields 30] D] $status_signal $signal status30
    correct [register_pin [bit $unit.status_fields 31] D] $status_signal $bridge status31
    correct [register_pin [bit $unit.aps_update 0] D] $visit_signal $signal update_signal
    correct [register_pin [bit $unit.map_update 1] D] $open_signal $signal map_selector
    correct [register_pin [bit $unit.map_update 0] D] $open_signal $bridge map_bridge

    # Transmitted request bits 2 to 0 and top request bits 1 and 0
    foreach {index update value} [list 32 3 $far_rr_dnr 33 4 $far_exercise] {
        correct [$bank findITerm "A_DIN\[$index\]"] $data_tx $value data$index
        correct [register_pin [bit $unit.status_fields $index] D] $status_tx $value status$index
        correct [register_pin [bit $unit.aps_update $update] D] $visit_tx $value update$index
    }
    clear_pin [$bank findITerm "A_DIN\[34\]"] $data_tx data34
    clear_pin [register_pin [bit $unit.status_fields 34] D] $status_tx status34
    clear_pin [register_pin [bit $unit.aps_update 5] D] $visit_tx update34
    correct [$bank findITerm "A_DIN\[25\]"] $data_far_rr $dnr data25
    correct [register_pin [bit $unit.status_fields 25] D] $status_far_rr $dnr status25
    clear_pin [$bank findITerm "A_DIN\[26\]"] $data_far_rr data26
    clear_pin [register_pin [bit $unit.status_fields 26] D] $status_far_rr status26

    # Command field: a cancelled manual switch reads 0, MS-W reads 5
    set cancel_or_msw [gate or2 cancel_or_msw $cancel $switch_working]
    set keep_msw [gate inv keep_msw $cancel]
    clear_pin [$bank findITerm "A_DIN\[47\]"] [gate andn data_cancel $init $cancel] data47
    clear_pin [$bank findITerm "A_DIN\[48\]"] [gate andn data_cancel_msw $init $cancel_or_msw] data48
    correct [$bank findITerm "A_DIN\[49\]"] [gate andn data_msw $init $cancel_or_msw] $keep_msw data49
    clear_pin [register_pin [bit $unit.status_fields 47] D] [gate and2 status_cancel $hit $cancel] status47
    clear_pin [register_pin [bit $unit.status_fields 48] D] [gate and2 status_cancel_msw $hit $cancel_or_msw] status48
    correct [register_pin [bit $unit.status_fields 49] D] [gate and2 status_msw $hit $cancel_or_msw] $keep_msw status49

    # Pending bits, output register loads and the pending count's steps
    correct [$bank findITerm "A_DIN\[55\]"] $data_any $tx_held data55
    correct [$bank findITerm "A_DIN\[56\]"] $data_any $map_held data56
    correct [register_pin [bit $unit.status_fields 55] D] $status_any $tx_held status55
    correct [register_pin [bit $unit.status_fields 56] D] $status_any $map_held status56
    correct [register_pin $unit.aps_valid D] $visit_any $tx_sent aps_valid
    foreach stream {0 1 2 3} free $stream_free {
        correct [register_pin [bit $unit.aps_busy $stream] D] [gate and2 busy_case$stream $any $free] \
            [gate and2 busy_load$stream $visit $tx_pending] aps_busy$stream
    }
    correct [register_pin $unit.map_valid D] [gate andn map_case $map_valid $any] $map_sent map_valid
    correct [register_pin $unit.pending_rise D] $visit_any [gate andn rise $pending_old $pending_new] pending_rise
    correct [register_pin $unit.pending_fall D] $visit_any [gate andn fall $pending_new $pending_old] pending_fall
}

# Identity register: bits 1:0 of ID read 2 (version 0x4C50_4302) instead of 1. The read data
# register loads on the cycle that takes a ring access, so the correction acts on that cycle for
# address 0 alone.
proc change_identity {} {
    set ::eco_unit regs
    set address {}
    foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
        lappend address [register_q [bit u_ring.access_addr $index]]
    }
    set request [register_q u_regs.u_sync_req.q]
    set acknowledge [register_q u_regs.access_ack]
    set take [gate andn take $acknowledge $request]
    set zero {}
    foreach {a b c d} $address {
        lappend zero [gate nor4 address_zero[llength $zero] $a $b $c $d]
    }
    set identity [gate and4 identity {*}$zero]
    set read_identity [gate and2 read_identity $take $identity]
    clear_pin [register_pin [bit u_regs.access_rdata 0] D] $read_identity identity0
    set pin [register_pin [bit u_regs.access_rdata 1] D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [gate or2 identity1 $old $read_identity]
    edge identity1
}
