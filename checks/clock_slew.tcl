# Clock-path slew

source checks/views.tcl
source checks/clock_network.tcl
source checks/timing.tcl

set max_slew 0.4
puts "slew: $layout, mode $mode, corner $corner, parasitics $parasitics"

# Take the source port of every clock of the mode
set ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
}
if {![llength $ports]} { error "mode $mode defines no clock" }

# Read the slew at the port and at every pin of each tree
set worst 0.0
set worst_pin ""
set checked 0
set over {}
foreach port [lsort -unique $ports] {
    set network [clock_network $port]
    set nets [concat [dict get $network trunks] [dict get $network leaves]]
    if {[llength $nets] < 2} { error "$port has no clock tree" }
    set pins [list [get_ports $port]]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} { error "the timer has no pin [$iterm getName]" }
            lappend pins $pin
        }
    }
    set port_worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]"
        }
        incr checked
        if {$slew > $port_worst} { set port_worst $slew }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $max_slew} { lappend over [list [get_full_name $pin] $slew] }
    }
    puts [format "slew: %s tree, %d nets, %d pins, worst %.3f ns" $port [llength $nets] [llength $pins] $port_worst]
}

# Report the pins over the limit
foreach item [lsort -real -decreasing -index 1 $over] {
    puts [format "slew: FAIL %s %.3f ns" {*}$item]
}
puts [format "slew: %s %s worst %.3f ns at %s, %d of %d pins over %.1f ns" \
    $mode $corner $worst $worst_pin [llength $over] $checked $max_slew]
if {[llength $over]} {
    puts "slew: FAIL"
    exit 1
}
puts "slew: PASS"
