# Scan chain tracing

# Find the scan inputs that a net reaches directly or through buffers and inverters, and
# whether it reaches a given port
proc scan_sinks {net port} {
    set flops {}
    set reaches 0
    set pending [list $net]
    for {set depth 0} {$depth < 24 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { set reaches 1 }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend flops $inst
                } elseif {$pin eq "A" && [$inst findITerm Q] eq "NULL"} {
                    foreach out {X Y} {
                        set output [$inst findITerm $out]
                        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set pending $next
    }
    list $flops $reaches
}
