# Post-route slack of the lane's path groups on a routed layout, read with the flow's extraction:
# the lane loop (bank data and address pins), the lane's output registers, its pending flops and
# its status flops, the worst setup and hold slack of each group over the slow and fast corners.
# Run by make eco2-groups on Release 1.2's and Release 1.3's layouts, to compare them.

source flow/kit.tcl
set db $::env(GROUPS_DB)
set spef $::env(GROUPS_SPEF)
set report $::env(GROUPS_REPORT)
foreach file [list $db ${spef}_slow.spef ${spef}_fast.spef] {
    if {![file exists $file]} { error "groups: no $file" }
}
set_thread_count 4
read_db $db
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner ${spef}_$corner.spef }
set block [ord::get_db_block]

proc worst {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack]} { error "groups: no $side slack at [get_full_name $pin]" }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "groups: a group has no pins" }
    return $worst
}

set groups [dict create loop {} output {} pending {} status {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^g_lane\\\[[0-7]\\\]\.u_lane\.(.*)$} $name -> rest]} continue
    if {$rest eq "u_bank.u_macro"} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match A_DIN* $pin] || [string match A_ADDR* $pin]} {
                dict lappend groups loop [get_pins $name/$pin]
            }
        }
        continue
    }
    if {[regexp {^(aps_update|map_update|aps_valid|aps_busy|map_valid|timer_op)} $rest]} {
        dict lappend groups output [get_pins $name/D]
    } elseif {[regexp {^(pending_rise|pending_fall|pending_count)} $rest]} {
        dict lappend groups pending [get_pins $name/D]
    } elseif {[regexp {^status_fields} $rest]} {
        dict lappend groups status [get_pins $name/D]
    }
}

set out [open $report w]
puts $out [format "%-8s %6s %12s %12s" Group Pins "Setup (ns)" "Hold (ns)"]
dict for {group pins} $groups {
    puts $out [format "%-8s %6d %12.3f %12.3f" $group [llength $pins] [worst $pins max] [worst $pins min]]
}
close $out
puts "groups: wrote $report"
