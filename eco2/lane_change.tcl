# Lane change for the exercise and do-not-revert rules

# Release 1.2's evaluation and its corrections stay in place. Where no request at MS or above is
# local (no effective defect, and no command other than EXER), the change evaluates the requests
# below MS again by its own rules, from the registers alone, and each state-word, status, output
# and timer register pin whose value can differ takes that result. Above MS the two releases
# agree, so the pins keep Release 1.2's value there.

# Gates of the change, by kind: master, input pins in order, output pin
set eco_gates {
    inv   {sg13g2_inv_1   {A}           Y}
    buf   {sg13g2_buf_1   {A}           X}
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
    nand2 {sg13g2_nand2_1 {A B}         Y}
    nand2s {sg13g2_nand2_2 {A B}        Y}
    nand3 {sg13g2_nand3_1 {A B C}       Y}
    nand4 {sg13g2_nand4_1 {A B C D}     Y}
    xor2  {sg13g2_xor2_1  {A B}         X}
    xnor2 {sg13g2_xnor2_1 {A B}         Y}
    mux2  {sg13g2_mux2_2  {A0 A1 S}     X}
}

# Add one gate of the change with its output net, and return the net. The name carries the unit.
proc gate {kind name args} {
    set block [ord::get_db_block]
    lassign [dict get $::eco_gates $kind] master pins output
    if {[llength $args] != [llength $pins]} { error "eco: gate $name ($kind) takes [llength $pins] inputs" }
    set full "eco2_$::eco_unit\_$name"
    if {[$block findInst $full] ne "NULL"} { error "eco: $full exists already" }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $full]
    foreach pin $pins net $args {
        if {$net eq "" || $net eq "NULL"} { error "eco: gate $full has no net for pin $pin" }
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block ${full}_net]
    [$inst findITerm $output] connect $net
    lappend ::eco_cells $inst
    return $net
}

# Mark a gate as one that sits at a pin of the start, which placement puts beside that pin
proc edge {name} {
    lappend ::eco_edge_cells [[ord::get_db_block] findInst "eco2_$::eco_unit\_$name"]
}

# Mark a gate that placement puts beside another gate of the change. The gate that takes the earlier
# releases' value sits where their net used to end, so that the net keeps its length.
proc companion {name beside} {
    set block [ord::get_db_block]
    dict set ::eco_companions [$block findInst "eco2_$::eco_unit\_$name"] [$block findInst "eco2_$::eco_unit\_$beside"]
}
set eco_companions {}
set eco_fixed_size {}

# Register instance by the name that synthesis gave it
proc register {name} {
    set block [ord::get_db_block]
    foreach suffix {{$_DFF_P_} {$_DFFE_PP_} {$_DFF_PP0_} {$_DFF_PP1_} {$_DFFE_PP0P_}} {
        set inst [$block findInst $name$suffix]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco: no register $name"
}

# Output of a register through a buffer of the change, one for each register however many lanes
# read it. The buffer keeps the change's wires off the register's own net, whose paths belong to
# the earlier releases, and keeps its smallest size, which loads its source least. Its source is
# Release 1.2's buffer of that register where there is one with room, so that the register's
# own net, often long, keeps its pins and its wire; else the register's net, where it has room
# under the Liberty's fanout limit; else another buffer of that net with room.
proc register_q {name} {
    if {[dict exists $::eco_register_taps $name]} { return [dict get $::eco_register_taps $name] }
    set tap "tap[incr ::eco_taps]"
    set net [gate buf $tap [tap_source [[[register $name] findITerm Q] getNet]]]
    edge $tap
    lappend ::eco_fixed_size [[ord::get_db_block] findInst "eco2_$::eco_unit\_$tap"]
    dict set ::eco_register_taps $name $net
    return $net
}
set eco_taps 0
set eco_register_taps {}

proc sink_count {net} {
    return [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
}
proc tap_source {net} {
    set earlier {}
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [sink_count $output] >= $::eco(max_fanout)} continue
        if {[regexp {^eco_[a-z]+[0-9]*_tap[0-9]+$} [$inst getName]]} {
            lappend earlier [list [sink_count $output] $output]
        } else {
            lappend others [list [sink_count $output] $output]
        }
    }
    if {[llength $earlier]} { return [lindex [lsort -integer -index 0 $earlier] 0 1] }
    if {[sink_count $net] < $::eco(max_fanout)} { return $net }
    if {[llength $others]} { return [lindex [lsort -integer -index 0 $others] 0 1] }
    error "eco: [$net getName] has no room for a tap under the fanout limit"
}

# A start net that is no register's output, through a buffer of the change beside its driver, so
# that the net keeps its length. Repair may size this buffer, which drives the change's wires.
proc net_q {net name} {
    set tapped [gate buf $name $net]
    edge $name
    return $tapped
}

# Bit of a vector register, as synthesis names it
proc bit {name index} {
    return "$name\\\[$index\\\]"
}

# Buffers and inverters that repair put between a gate and its pins
proc repeater {inst} {
    return [expr {![string match "eco2_*" [$inst getName]] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}]
}

# Pins that a net reaches through repeaters
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[sinks [$output getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Release 1.2's correction in front of the pins, a multiplexer or a clearing gate that reaches
# them through repeaters alone and reaches nothing else, or none
proc earlier_correction {pins} {
    set net [[lindex $pins 0] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![repeater $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![regexp {^eco_(lane[0-9]|regs)_} [$driver getName]] ||
        ![regexp {^sg13g2_(mux2|nor2b)_} [[$driver getMaster] getName]]} { return "" }
    set reached [lsort [lmap iterm [sinks $net] {expr {$iterm}}]]
    if {$reached ne [lsort $pins]} { return "" }
    return $driver
}

# Value that takes new where select is high and old elsewhere, as two levels of NAND gates, so
# that the earlier releases' value passes two fast gates on its way. The first of them keeps its
# smallest size, which loads the earlier releases' net least.
proc switch_in {name old value select} {
    set key [$select getName]
    if {![dict exists $::eco_inverted_selects $key]} {
        dict set ::eco_inverted_selects $key [gate inv select_low[dict size $::eco_inverted_selects] $select]
    }
    set keep [gate nand2 ${name}_keep $old [dict get $::eco_inverted_selects $key]]
    set take [gate nand2 ${name}_take $value $select]
    set net [gate nand2s $name $keep $take]
    companion ${name}_keep $name
    lappend ::eco_fixed_size [[ord::get_db_block] findInst "eco2_$::eco_unit\_${name}_keep"]
    return $net
}

# Reconnect a pin of a start gate to a new net
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Correct one or more pins that share a net: the pins take value where select is high.
# Where Release 1.2 corrects the pins with a multiplexer already, the change takes that
# multiplexer over: its select becomes select_all, which also holds in Release 1.2's own cases,
# and its value the change's, which covers them too, so that the earlier releases' value reaches
# the pins through that multiplexer alone. Where Release 1.2 clears the pins with a gate, the
# change switches the gate's input from the earlier releases' value to its own and holds the
# clearing select off wherever its own select is on. Elsewhere a switch goes in front of the pins.
proc correct {pins select value name {select_all ""}} {
    set earlier [earlier_correction $pins]
    if {$earlier ne "" && [string match sg13g2_mux2_* [[$earlier getMaster] getName]]} {
        if {$select_all eq ""} { error "eco: $name has Release 1.2's multiplexer but no select for it" }
        reconnect $earlier A1 $value
        reconnect $earlier S $select_all
        dict incr ::eco_forms taken
        return
    }
    if {$earlier ne ""} {
        reconnect $earlier B_N [switch_in $name [[$earlier findITerm B_N] getNet] $value $select]
        edge $name
        set old_select [[$earlier findITerm A] getNet]
        set key [$old_select getName]
        if {![dict exists $::eco_gated_selects $key]} {
            if {![dict exists $::eco_gated_selects above_ms]} {
                dict set ::eco_gated_selects above_ms [gate inv above_ms $::eco_below_ms]
            }
            dict set ::eco_gated_selects $key [gate and2 select_off[dict size $::eco_gated_selects] $old_select \
                                                   [dict get $::eco_gated_selects above_ms]]
            edge select_off[expr {[dict size $::eco_gated_selects] - 1}]
        }
        reconnect $earlier A [dict get $::eco_gated_selects $key]
        dict incr ::eco_forms gated
        return
    }
    set old [[lindex $pins 0] getNet]
    foreach pin $pins {
        if {[$pin getNet] ne $old} { error "eco: pins of $name are on different nets" }
        $pin disconnect
    }
    set net [switch_in $name $old $value $select]
    edge $name
    foreach pin $pins {
        $pin connect $net
    }
    dict incr ::eco_forms front
}
set eco_forms {}

# Drive pins from a gate of the change alone, in place of the earlier releases' net
proc replace {pins value name} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $value
    }
    edge $name
    dict incr ::eco_forms replaced
}

# State-word pins of the bank that carry bit index, one or two of them on one net
proc bank_pins {bank indexes} {
    return [lmap index $indexes {$bank findITerm "A_DIN\[$index\]"}]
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
    for {set index 1} {$index < 24} {incr index} {
        if {$index != 16} { set aps$index [register_q [bit $unit.u_events.event_aps $index]] }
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
    set init [gate inv init [register_q $unit.init]]
    set visit [gate andn visit $init $step_write]
    set map_open [gate andn map_open $map_valid $visit]

    # Command and configuration of the visit
    set operator [gate andn operator $op1 $op0]
    set config [gate nor3 config $op1 $op0 [gate inv no_hit $hit]]
    set written [gate and3 written $hit $operator [gate inv not_d21 [gate and2 d21 $d2 $d1]]]
    set command0 [gate mux2 command0 $r47 $d0 $written]
    set command1 [gate mux2 command1 $r48 $d1 $written]
    set command2 [gate mux2 command2 $r49 $d2 $written]
    set clear [gate and3 clear $hit $operator [gate nor3 data0 $d2 $d1 $d0]]
    set exercise_command [gate and2 exercise_command $command2 [gate nor2 exercise_code $command1 $command0]]
    set no_command [gate or2 no_command [gate and2 command_high $command2 $command1] \
                        [gate nor3 command_none $command2 $command1 $command0]]
    set enable [gate mux2 enable $r0 $d0 $config]
    set arch [gate mux2 arch $r4 $d1 $config]
    set revertive [gate mux2 revertive $r5 $d2 $config]
    set type_changed [gate or2 type_changed [gate xor2 arch_changed $arch $r4] [gate xor2 revertive_changed $revertive $r5]]

    # Effective defects, any of which is a request above MS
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

    # Far end: the visit's message where it is accepted, else the old word's. Every value below
    # is used only under a select that holds an enabled connection.
    set received [gate and2 received $event_hit $event_aps_valid]
    set code_bad [gate or3 code_bad [gate and4 code3 [gate inv code3_high $aps23] [gate inv code3_mid $aps22] $aps21 $aps20] \
                      [gate and4 code6 [gate inv code6_high $aps23] $aps22 $aps21 [gate inv code6_low $aps20]] \
                      [gate and3 code8 $aps23 [gate inv code8_low $aps20] [gate inv code8_mid [gate and2 code8_pair $aps22 $aps21]]]]
    set signal_high [gate nand4 signal_high [gate nor4 signal_low0 $aps9 $aps10 $aps11 $aps12] [gate nor3 signal_low1 $aps13 $aps14 $aps15] \
                         [gate nor4 bridged_low0 $aps1 $aps2 $aps3 $aps4] [gate nor3 bridged_low1 $aps5 $aps6 $aps7]]
    set message_good [gate nor2 message_good $code_bad $signal_high]
    set type_match [gate and3 type_match $aps19 $aps17 [gate xnor2 type_arch $aps18 $arch]]
    set accepted [gate and3 accepted $received $message_good $type_match]
    set far_kept [gate and2 far_kept $r46 [gate nor3 far_kept_flags $r50 $r51 $received]]

    # Last transmitted request and signal
    set sent_low [gate nor2 sent_low $r35 $r34]
    set sent_mid [gate andn sent_mid $r35 $r34]
    set sent_bits00 [gate nor2 sent_bits00 $r33 $r32]
    set sent_bits01 [gate andn sent_bits01 $r33 $r32]
    set sent_bits10 [gate andn sent_bits10 $r32 $r33]
    set sent_nr [gate and2 sent_nr $sent_low $sent_bits00]
    set sent_dnr [gate and2 sent_dnr $sent_low $sent_bits01]
    set sent_rr [gate and2 sent_rr $sent_low $sent_bits10]
    set sent_exer [gate and2 sent_exer $sent_mid $sent_bits00]
    set sent_wtr [gate and2 sent_wtr $sent_mid $sent_bits01]
    set last_switched [gate and4 last_switched $r35 [gate inv sent_no_r34 $r34] $r32 $r29]

    # Wait-to-restore and do-not-revert states. A Clear that removes an exercise keeps both; RR
    # with signal 1 and a WTR made non-revertive hold DNR; a write to revertive from DNR waits
    # to restore.
    set stored_exercise [gate and2 stored_exercise $r49 [gate nor2 stored_exercise_low $r48 $r47]]
    set state_clear [gate andn state_clear $stored_exercise $clear]
    set dnr_held [gate or4 dnr_held $last_switched $sent_dnr [gate and2 exercise_switched $sent_exer $r29] \
                      [gate or2 answer_or_wtr [gate and2 answer_switched $sent_rr $r29] $sent_wtr]]
    set wtr_from [gate or3 wtr_from $last_switched [gate andn wtr_running $wtr_expired $sent_wtr] \
                      [gate andn mode_to_wtr $r5 $dnr_held]]
    set wtr [gate andn wtr $state_clear [gate and2 wtr_mode $revertive $wtr_from]]
    set dnr [gate andn dnr $state_clear [gate andn dnr_mode $revertive $dnr_held]]

    # Whether the transmitted request or signal changes, for each local request against the old word
    set change_wtr [gate nand2 change_wtr $sent_wtr $r29]
    set change_exercise1 [gate nand2 change_exercise1 $sent_exer $r29]
    set change_exercise0 [gate nand2 change_exercise0 $sent_exer [gate inv sent_signal_low $r29]]
    set change_dnr [gate nand2 change_dnr $sent_dnr $r29]
    set change_nr [gate nand2 change_nr $sent_nr [gate inv nr_signal_low $r29]]
    set far_sent_base [gate nor3 far_sent_base $r35 $r34 $r32]

    # Results for each state that the late wait-to-restore and do-not-revert states leave below
    # MS (WTR; DNR; neither), each for the far end as the old word holds it, with its own
    # activity, and as the accepted message gives it, active. Acceptance picks the far end, and
    # the two states pick the result last.
    set results {}
    foreach tag {kept message} {
        if {$tag eq "kept"} {
            lassign [list $r39 $r38 $r37 $r36 $r44 $far_kept] far3 far2 far1 far0 far_signal active
        } else {
            lassign [list $aps23 $aps22 $aps21 $aps20 $aps8 ""] far3 far2 far1 far0 far_signal active
        }

        # Far request against each local one. A far RR ranks as NR. An exercise takes signal 1
        # from the local DNR state, a far DNR or a far EXER with signal 1, so it never meets a
        # far EXER with a higher signal.
        set far_low [gate inv far_low_$tag $far3]
        set far_exer [gate and3 far_exer_$tag $far_low $far2 [gate nor2 far_exer_low_$tag $far1 $far0]]
        set far_dnr [gate and2 far_dnr_$tag $far0 [gate nor3 far_dnr_high_$tag $far3 $far2 $far1]]
        set far_exer_switched [gate and2 far_exer_switched_$tag $far_exer $far_signal]
        set above_wtr [gate or2 above_wtr_$tag $far3 [gate and2 above_wtr_low_$tag $far2 $far1]]
        set above_exercise [gate or2 above_exercise_$tag $far3 \
                                [gate and2 above_exercise_low_$tag $far2 [gate or2 above_exercise_bits_$tag $far1 $far0]]]
        set above_dnr [gate or3 above_dnr_$tag $far3 $far2 [gate and2 above_dnr_low_$tag $far1 $far0]]
        set above_nr [gate or3 above_nr_$tag $far3 $far2 $far0]
        set change_far [gate nand3 change_far_$tag $far_sent_base [gate xnor2 far_sent_rr_$tag $r33 $far_exer] \
                            [gate xnor2 far_sent_signal_$tag $r29 $far_signal]]
        if {$active eq ""} {
            set exercise_held $exercise_command
        } else {
            set exercise_held [gate and2 exercise_held_$tag $exercise_command $active]
            foreach name {above_wtr above_dnr above_nr} {
                set $name [gate and2 ${name}_active_$tag $active [set $name]]
            }
        }
        set no_exercise [gate inv no_exercise_$tag $exercise_held]

        # WTR
        set top [set above_wtr]
        set local [gate inv wtr_local_$tag $top]
        dict set results $tag wtr [dict create \
            tx2 $local tx1 [gate and2 wtr_tx1_$tag $top $far_exer] tx0 $local \
            request2 [gate or2 wtr_request2_$tag $local $far2] request1 [gate and2 wtr_request1_$tag $top $far1] \
            request0 [gate or2 wtr_request0_$tag $local $far0] signal [gate or2 wtr_signal_$tag $local $far_signal] \
            tx_change [gate mux2 wtr_change_$tag $change_wtr $change_far $top] top_wtr $local]

        # DNR, with an exercise above it where one holds, which then has signal 1
        set top [gate mux2 dnr_top_$tag $above_dnr $above_exercise $exercise_held]
        set local [gate inv dnr_local_$tag $top]
        dict set results $tag dnr [dict create \
            tx2 [gate and2 dnr_tx2_$tag $local $exercise_held] tx1 [gate and2 dnr_tx1_$tag $top $far_exer] \
            tx0 [gate and2 dnr_tx0_$tag $local $no_exercise] \
            request2 [gate mux2 dnr_request2_$tag $exercise_held $far2 $top] request1 [gate and2 dnr_request1_$tag $top $far1] \
            request0 [gate mux2 dnr_request0_$tag $no_exercise $far0 $top] signal [gate or2 dnr_signal_$tag $local $far_signal] \
            tx_change [gate mux2 dnr_change_$tag [gate mux2 dnr_change_local_$tag $change_dnr $change_exercise1 $exercise_held] \
                           $change_far $top]]

        # Neither, with an exercise where one holds, whose signal is then the far end's
        set exercise_signal [gate or2 exercise_signal_$tag $far_dnr $far_exer_switched]
        set top [gate mux2 nr_top_$tag $above_nr $above_exercise $exercise_held]
        set local [gate inv nr_local_$tag $top]
        dict set results $tag nr [dict create \
            tx2 [gate and2 nr_tx2_$tag $local $exercise_held] tx1 [gate and2 nr_tx1_$tag $top $far_exer] \
            request2 [gate mux2 nr_request2_$tag $exercise_held $far2 $top] request1 [gate and2 nr_request1_$tag $top $far1] \
            request0 [gate and2 nr_request0_$tag $top $far0] \
            signal [gate mux2 nr_signal_$tag [gate and2 nr_exercise_signal_$tag $exercise_held $exercise_signal] $far_signal $top] \
            tx_change [gate mux2 nr_change_$tag [gate mux2 nr_change_local_$tag $change_nr \
                                                     [gate mux2 nr_change_exercise_$tag $change_exercise0 $change_exercise1 $exercise_signal] \
                                                     $exercise_held] $change_far $top]]
    }

    # Pick the far end by acceptance, then the state
    foreach state {wtr dnr nr} {
        foreach {name value} [dict get $results kept $state] {
            dict set picked $state $name [gate mux2 ${state}_$name $value [dict get $results message $state $name] $accepted]
        }
    }
    foreach name {tx2 tx1 request2 request1 request0 signal tx_change} {
        set below_wtr [gate mux2 ${name}_below_wtr [dict get $picked nr $name] [dict get $picked dnr $name] $dnr]
        set $name [gate mux2 $name $below_wtr [dict get $picked wtr $name] $wtr]
    }
    set tx0 [gate mux2 tx0 [gate and2 tx0_below_wtr $dnr [dict get $picked dnr tx0]] [dict get $picked wtr tx0] $wtr]
    set top_wtr [gate and2 top_wtr $wtr [dict get $picked wtr top_wtr]]
    # Release 1.2's own cases, where MS-W is the top request or yields to a far MS with signal 1,
    # and no request above MS holds. The change gives the results of these too, for the
    # multiplexers of Release 1.2 that it takes over.
    set msw_enabled [gate and3 msw_enabled $enable $command2 [gate andn msw_code $command1 $command0]]
    foreach tag {kept message} far [list [list $r39 $r38 $r37 $r36 $r44 $far_kept] [list $aps23 $aps22 $aps21 $aps20 $aps8 ""]] {
        lassign $far far3 far2 far1 far0 far_signal active
        set yield [gate and3 ms_yield_$tag [gate inv ms_low_$tag $far3] $far2 [gate and3 ms_code_$tag $far1 $far0 $far_signal]]
        set above $far3
        if {$active ne ""} {
            set yield [gate and2 ms_yield_active_$tag $yield $active]
            set above [gate and2 ms_above_active_$tag $above $active]
        }
        dict set results $tag ms_yield $yield
        dict set results $tag ms_above $above
    }
    set ms_yield [gate mux2 ms_yield [dict get $results kept ms_yield] [dict get $results message ms_yield] $accepted]
    set ms_above [gate mux2 ms_above [dict get $results kept ms_above] [dict get $results message ms_above] $accepted]
    set msw_held [gate andn msw_held $ms_above $msw_enabled]
    set sent_ms [gate and4 sent_ms [gate inv sent_ms_high $r35] $r34 $r33 $r32]
    set msw_change [gate mux2 msw_change [gate nand2 msw_change_top $sent_ms [gate inv msw_signal_low $r29]] \
                        [gate nand2 msw_change_yield $sent_nr $r29] $ms_yield]
    set msw_tx [gate inv msw_tx $ms_yield]
    set request0 [gate or2 request0_all $request0 $msw_held]
    set request1 [gate or2 request1_all $request1 $msw_held]
    set tx2 [gate mux2 tx2_all $tx2 $msw_tx $msw_held]
    set tx1 [gate mux2 tx1_all $tx1 $msw_tx $msw_held]
    set tx0 [gate mux2 tx0_all $tx0 $msw_tx $msw_held]
    set signal [gate mux2 signal_all $signal $ms_yield $msw_held]
    set tx_change [gate mux2 tx_change_all $tx_change $msw_change $msw_held]
    set bridge [gate or2 bridge $signal [gate inv no_arch $arch]]

    # Pending updates, each worked out for both values of the change first
    set stream_free {}
    foreach stream {0 1 2 3} high {0 0 1 1} low {0 1 0 1} {
        set high_net [expr {$high ? $stream_high : [gate inv stream$stream\_high $stream_high]}]
        set low_net [expr {$low ? $stream_low : [gate inv stream$stream\_low $stream_low]}]
        lappend stream_free [gate and3 free$stream $high_net $low_net [gate inv idle$stream [set busy$stream]]]
    }
    set aps_free [gate or4 aps_free {*}$stream_free]
    set enable_rise [gate inv enable_rise $r0]
    set tx_kept [gate or3 tx_kept $r55 $enable_rise $type_changed]
    set map_kept [gate or2 map_kept $r56 $enable_rise]
    set map_pending0 [gate or3 map_pending0 $map_kept $r30 [gate xnor2 bridge_change0 $arch $r31]]
    set map_pending1 [gate or2 map_pending1 $map_kept [gate nand2 map_change1 $r30 $r31]]
    set tx_held [gate mux2 tx_held [gate andn tx_held0 $aps_free $tx_kept] [gate inv tx_held1 $aps_free] $tx_change]
    set tx_sent [gate mux2 tx_sent [gate and2 tx_sent0 $tx_kept $aps_free] $aps_free $tx_change]
    set tx_load [gate mux2 tx_load [gate and2 tx_load0 $tx_kept $visit] $visit $tx_change]
    set map_held [gate mux2 map_held [gate and2 map_held0 $map_pending0 $map_valid] [gate and2 map_held1 $map_pending1 $map_valid] $signal]
    set map_sent [gate mux2 map_sent [gate and2 map_sent0 $map_pending0 $visit] [gate and2 map_sent1 $map_pending1 $visit] $signal]
    set recheck [net_q [[$bank findITerm "A_DIN\[57\]"] getNet] recheck]
    set pending_old [gate or3 pending_old $r55 $r56 $r57]
    set held_tx [list [gate andn tx_held0_copy $aps_free $tx_kept] [gate inv tx_held1_copy $aps_free]]
    set held_map [list [gate and2 map_held0_copy $map_pending0 $map_valid] [gate and2 map_held1_copy $map_pending1 $map_valid]]
    foreach change {0 1} {
        foreach selector {0 1} {
            set pending [gate or3 pending_new$change$selector [lindex $held_tx $change] [lindex $held_map $selector] $recheck]
            set up$change$selector [gate andn count_up$change$selector $pending_old $pending]
            set down$change$selector [gate andn count_down$change$selector $pending $pending_old]
        }
    }
    set count_up [gate mux2 count_up [gate mux2 count_up0 $up00 $up01 $signal] [gate mux2 count_up1 $up10 $up11 $signal] $tx_change]
    set count_down [gate mux2 count_down [gate mux2 count_down0 $down00 $down01 $signal] [gate mux2 count_down1 $down10 $down11 $signal] $tx_change]


    # Selects: no effective defect, which settles last, and no command other than EXER
    set below_ms [gate andn below_ms $defect [gate and2 below_ms_command $enable [gate or2 low_command $no_command $exercise_command]]]
    set data_select [gate andn data_select $init $below_ms]
    set status_select [gate and2 status_select $hit $below_ms]
    set visit_select [gate and2 visit_select $visit $below_ms]
    set open_select [gate and2 open_select $map_open $below_ms]

    # Selects of the multiplexers taken over: below MS, or in Release 1.2's own cases
    set corrected [gate or2 corrected $below_ms [gate andn msw_case $defect $msw_held]]
    set data_all [gate andn data_all $init $corrected]
    set status_all [gate and2 status_all $hit $corrected]
    set visit_all [gate and2 visit_all $visit $corrected]
    set open_all [gate and2 open_all $map_open $corrected]
    set ::eco_below_ms $below_ms
    set ::eco_gated_selects {}
    set ::eco_inverted_selects {}

    # Timer: hold-off while a defect level waits, wait-to-restore while WTR is the top request.
    # Its results are worked out for every case, so that they replace the earlier releases' at
    # the timer pins: a level waits only while no hold-off of zero or expiry makes it effective,
    # and WTR is the top request only below MS.
    set waiting_levels {}
    foreach index {0 1 2 3} level $levels {
        lappend waiting_levels [gate andn waiting_level$index [set r[expr {21 + $index}]] $level]
    }
    set waiting [gate and4 waiting $enable [gate inv no_holdoff_zero $holdoff_zero] [gate inv no_holdoff_expired $holdoff_expired] \
                     [gate or4 waiting_any {*}$waiting_levels]]
    set wtr_needed [gate and2 wtr_needed $below_ms $top_wtr]
    set holdoff_running [gate andn holdoff_running $r54 $r53]
    set wtr_timer [gate andn wtr_timer $r53 $r54]
    set timer_running [gate or2 timer_running $r54 $r53]
    set start_holdoff [gate andn start_holdoff $holdoff_running $waiting]
    set start_wtr [gate and3 start_wtr [gate inv not_waiting $waiting] $wtr_needed [gate inv wtr_idle $wtr_timer]]
    set stop [gate and3 stop $timer_running [gate inv stop_not_waiting $waiting] [gate inv stop_no_wtr $wtr_needed]]
    set start [gate or2 start $start_holdoff $start_wtr]
    set kind1 [gate andn kind1 $start_holdoff [gate or2 kind1_set $start_wtr [gate andn kind1_kept $stop $r54]]]
    set generation [gate xor2 generation $r52 $start]

    # State word at the bank and in the status register
    foreach {indexes value} [list 25 $request0 26 $request1 27 $request2 {29 30} $signal 31 $bridge 32 $tx0 33 $tx1 34 $tx2 \
                                 55 $tx_held 56 $map_held] {
        set pins [bank_pins $bank $indexes]
        if {[llength $indexes] == 2 && [[lindex $pins 0] getNet] ne [[lindex $pins 1] getNet]} {
            foreach index $indexes pin $pins {
                correct [list $pin] $data_select $value data$index $data_all
            }
        } else {
            correct $pins $data_select $value data[lindex $indexes 0] $data_all
        }
    }
    foreach {index value} [list 25 $request0 26 $request1 27 $request2 29 $signal 30 $signal 31 $bridge 32 $tx0 33 $tx1 \
                               34 $tx2 55 $tx_held 56 $map_held] {
        correct [list [[register [bit $unit.status_fields $index]] findITerm D]] $status_select $value status$index $status_all
    }

    # Output registers, the timer request and the pending count's steps
    foreach {index value} [list 0 $signal 3 $tx0 4 $tx1 5 $tx2] {
        correct [list [[register [bit $unit.aps_update $index]] findITerm D]] $visit_select $value update$index $visit_all
    }
    correct [list [[register [bit $unit.map_update 1]] findITerm D]] $open_select $signal map_selector $open_all
    correct [list [[register [bit $unit.map_update 0]] findITerm D]] $open_select $bridge map_bridge $open_all

    # Timer generation and kind in the state word and the status register, and the timer
    # request, from the change's own results alone
    foreach {index value} [list 52 $generation 54 $kind1] {
        replace [bank_pins $bank $index] [gate andn timer_data$index $init $value] timer_data$index
        set field [register [bit $unit.status_fields $index]]
        replace [list [$field findITerm D]] [gate mux2 timer_status$index [register_q [bit $unit.status_fields $index]] $value $hit] \
            timer_status$index
    }
    foreach {index value} [list 11 $start 10 $stop 9 $kind1 7 $generation] {
        replace [list [[register [bit $unit.timer_op $index]] findITerm D]] [gate buf timer_op$index $value] timer_op$index
    }
    correct [list [[register $unit.aps_valid] findITerm D]] $visit_select $tx_sent aps_valid $visit_all
    foreach stream {0 1 2 3} free $stream_free {
        correct [list [[register [bit $unit.aps_busy $stream]] findITerm D]] [gate and2 busy_select$stream $below_ms $free] \
            $tx_load aps_busy$stream [gate and2 busy_all$stream $corrected $free]
    }
    correct [list [[register $unit.map_valid] findITerm D]] [gate andn map_select $map_valid $below_ms] $map_sent map_valid \
        [gate andn map_all $map_valid $corrected]
    correct [list [[register $unit.pending_rise] findITerm D]] $visit_select $count_up pending_rise $visit_all
    correct [list [[register $unit.pending_fall] findITerm D]] $visit_select $count_down pending_fall $visit_all
}

# Identity register: bits 1:0 of ID read 3 (version 0x4C50_4303). Release 1.2 clears bit 0 and
# sets bit 1 on the cycle that takes a ring access to address 0; bit 0 is now set on that cycle too.
proc change_identity {} {
    set ::eco_unit regs
    set block [ord::get_db_block]
    set read_identity [$block findInst eco_regs_read_identity]
    if {$read_identity eq "NULL"} { error "eco: no identity read gate of Release 1.2" }
    set pin [[register [bit u_regs.access_rdata 0]] findITerm D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [gate or2 identity0 $old [[$read_identity findITerm X] getNet]]
    edge identity0
}
