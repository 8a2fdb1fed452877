# Scan chain lengths of a layout

source checks/views.tcl
source checks/scan_trace.tcl
set output $::env(CHECK_CHAINS)
set chains 16

# Trace each chain from its scan input to its scan output
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on scan_in\[$chain\]" }
    set port "scan_out\[$chain\]"
    set net [$bterm getNet]
    set length 0
    set seen [dict create]
    while 1 {
        lassign [scan_sinks $net $port] flops reaches
        if {$reaches && ![llength $flops]} break
        if {[llength $flops] != 1} {
            error "chain $chain forks or ends after $length flops ([llength $flops] scan inputs follow, scan_out reached $reaches)"
        }
        set flop [lindex $flops 0]
        if {[dict exists $seen [$flop getName]]} { error "chain $chain loops at [$flop getName]" }
        dict set seen [$flop getName] 1
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} { error "chain $chain ends at [$flop getName], whose Q is open" }
    }
    puts "scan: chain $chain has $length flops in $layout"
    dict set lengths $chain $length
}

# Refuse a scan flop that no chain passes
set stitched 0
dict for {chain length} $lengths { incr stitched $length }
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
puts "scan: $stitched flops on $chains chains, $scan_flops scan flops in the layout"
if {$stitched != $scan_flops} { error "[expr {$scan_flops - $stitched}] scan flops are on no chain" }

# Compare with the flow's report, which may come from another run
if {[info exists ::env(CHECK_SCAN_REPORT)] && [file exists $::env(CHECK_SCAN_REPORT)]} {
    set file [open $::env(CHECK_SCAN_REPORT)]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) \S+ (\d+)} $line -> chain count] && [dict exists $lengths $chain]
            && [dict get $lengths $chain] != $count} {
            puts "scan: note chain $chain has [dict get $lengths $chain] flops here, the scan report $count"
        }
    }
    close $file
}

# Write the lengths as plusargs of the testbench
set file [open $output w]
dict for {chain length} $lengths { puts -nonewline $file "+chain$chain=$length " }
puts $file ""
close $file
