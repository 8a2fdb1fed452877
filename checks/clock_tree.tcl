# Core clock insertion delay and skew

source checks/views.tcl
source checks/clock_network.tcl
source checks/timing.tcl

set max_insertion 3.0
set max_skew 0.6
puts "tree: $layout, mode $mode, corner $corner, parasitics $parasitics"

# Find every sink of the core clock, register and macro clock pins alike
set network [clock_network clk]
set sinks [dict get $network sinks]
if {[llength [dict get $network trunks]] < 2} { error "clk has no clock tree" }
if {![llength $sinks]} { error "clk reaches no sink" }
set root [get_property [get_ports clk] arrival_max_rise]
if {![string is double -strict $root]} { error "no clock arrival at the clk port" }

# Take the late rising arrival at each sink, derates included, from the port
set latest -Inf
set earliest Inf
set kinds [dict create register {Inf -Inf 0} macro {Inf -Inf 0}]
foreach iterm $sinks {
    set name [$iterm getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "the timer has no pin $name" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} {
        error "no clock arrival at $name"
    }
    set insertion [expr {$arrival - $root}]
    if {$insertion > $latest} { set latest $insertion; set last $name }
    if {$insertion < $earliest} { set earliest $insertion; set first $name }
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
    lassign [dict get $kinds $kind] low high count
    dict set kinds $kind [list [expr {min($low, $insertion)}] [expr {max($high, $insertion)}] [incr count]]
}
set skew [expr {$latest - $earliest}]

# Report each kind of sink, then the domain
dict for {kind range} $kinds {
    lassign $range low high count
    if {$count} {
        puts [format "tree: %d %s clock pins, insertion %.3f to %.3f ns" $count $kind $low $high]
    }
}
puts [format "tree: insertion %.3f ns at %s, limit %.1f" $latest $last $max_insertion]
puts [format "tree: earliest %.3f ns at %s" $earliest $first]
puts [format "tree: skew %.3f ns over %d sinks, limit %.1f" $skew [llength $sinks] $max_skew]
set failed 0
if {$latest >= $max_insertion} {
    puts [format "tree: FAIL insertion %.3f ns at %s corner" $latest $corner]
    set failed 1
}
if {$skew >= $max_skew} {
    puts [format "tree: FAIL skew %.3f ns at %s corner" $skew $corner]
    set failed 1
}
if {$failed} {
    puts "tree: FAIL"
    exit 1
}
puts "tree: PASS"
