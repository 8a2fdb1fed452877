# Clock tree reports

set summary [open $reports/6_cts_summary.rpt w]

# Insertion delay and skew of the core clock over every sink, macros included.
# Arrivals are late ones at the slow corner, derates included.
set sinks [all_registers -clock clk -clock_pins]
set earliest 1e9
set latest -1e9
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $earliest} { set earliest $arrival; set first [get_full_name $pin] }
    if {$arrival > $latest} { set latest $arrival; set last [get_full_name $pin] }
}
set skew [expr {$latest - $earliest}]
puts $summary "sinks [llength $sinks] registers and macros"
puts $summary "insertion [format %.3f $latest] ns at $last, limit $cts(max_insertion)"
puts $summary "earliest [format %.3f $earliest] ns at $first"
puts $summary "skew [format %.3f $skew] ns, limit $cts(max_skew)"

# Slew at every pin of the clock nets
set worst 0.0
set over 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew; set worst_pin [$iterm getName] }
        if {$slew > $cts(max_slew)} { incr over }
    }
}
puts $summary "clock slew worst [format %.3f $worst] ns at $worst_pin, $over pins over $cts(max_slew)"

# Slack after repair
puts $summary "setup worst slack [format %.3f [sta::worst_slack -max]] total negative slack [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold worst slack [format %.3f [sta::worst_slack -min]] total negative slack [format %.3f [sta::total_negative_slack -min]]"
close $summary
set summary [open $reports/6_cts_summary.rpt]
foreach line [split [read $summary] \n] { if {$line ne ""} { puts "clock: $line" } }
close $summary

report_clock_latency -clock clk -scenes slow > $reports/6_cts_latency_slow.rpt
report_clock_latency -clock clk -scenes fast > $reports/6_cts_latency_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock > $reports/6_cts_hold.rpt
