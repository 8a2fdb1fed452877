# Clock trunk layers and width

source checks/views.tcl
source checks/clock_network.tcl

set trunk_layers {Metal4 Metal5}
set trunk_width 0.40
set width_tolerance 0.005

# Allow pin access: a shape off the trunk layers or width passes when it ends within 2 um of
# a pin of its net. That holds the via stack down to the pin and a stub of about four tracks.
set pin_reach 2.0
set reach [expr {round($pin_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]

proc microns {value} { ord::dbu_to_microns $value }

proc box_text {shape} {
    format "(%.2f %.2f) (%.2f %.2f)" [microns [$shape xMin]] [microns [$shape yMin]] \
        [microns [$shape xMax]] [microns [$shape yMax]]
}

puts "trunk: reading $layout"

# Find the trunks, the nets that feed a buffer, inverter or clock gate
set network [clock_network clk]
set trunks [dict get $network trunks]
set gates [dict get $network gates]
set leaves [llength [dict get $network sinks]]
puts "trunk: [llength $trunks] trunk nets above $leaves leaf pins, through [llength $gates] clock gates"
foreach gate [lsort $gates] { puts "trunk: clock gate $gate" }
if {![llength $trunks]} { error "no trunk net found from clk" }
if {![llength $gates]} { error "no clock gate found on the clk tree" }

# Check every shape of every trunk net
set failures 0
set failed_nets 0
foreach net $trunks {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "trunk: FAIL net $name has no wires"
        incr failures
        incr failed_nets
        continue
    }

    # Collect the pin boxes of the net
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set length [dict create Metal4 0.0 Metal5 0.0]
    set access 0
    set broken 0
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            if {$bottom in $trunk_layers && $top in $trunk_layers} continue
            set what "via [$via getName] $bottom-$top"
        } else {
            set layer [[$shape getTechLayer] getName]
            set width [microns [expr {min([$shape getDX], [$shape getDY])}]]
            set long [microns [expr {max([$shape getDX], [$shape getDY])}]]
            if {$layer in $trunk_layers && abs($width - $trunk_width) <= $width_tolerance} {
                dict set length $layer [expr {[dict get $length $layer] + $long}]
                continue
            }
            set what "$layer width [format %.2f $width] um, [format %.2f $long] um long"
        }

        # Let it pass as pin access when no edge lies farther than the reach from a pin's box
        set nearest Inf
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            set beyond [expr {max($x0 - [$shape xMin], [$shape xMax] - $x1, $y0 - [$shape yMin], [$shape yMax] - $y1, 0)}]
            set nearest [expr {min($nearest, $beyond)}]
        }
        if {$nearest <= $reach} {
            incr access
        } else {
            puts "trunk: FAIL net $name: $what at [box_text $shape], [format %.2f [microns $nearest]] um from a pin"
            incr broken
        }
    }
    if {$broken} {
        incr failures $broken
        incr failed_nets
    }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "no wire rule" : "rule [$rule getName]"}]
    puts [format "trunk: net %s (%s) Metal4 %.1f um, Metal5 %.1f um, %d pin-access shapes, %d broken" \
        $name $rule [dict get $length Metal4] [dict get $length Metal5] $access $broken]
}

puts "trunk: allowance $pin_reach um around each pin for vias and stubs off the trunk layers"
puts "trunk: [llength $trunks] nets, $failed_nets failing, $failures shapes off Metal4 and Metal5 at $trunk_width um"
if {$failures} {
    puts "trunk: FAIL"
    exit 1
}
puts "trunk: PASS"
