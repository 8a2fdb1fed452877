# Clock network from a port

# Walk the tree from a clock port through buffers, inverters and clock gates. A net is a trunk
# when it feeds one of those cells, so the walk ends at the nets of the last buffers, which
# drive only register and macro clock pins. Returns a dict of trunks, leaves (nets), gates
# (instance names) and sinks (register and macro clock pins as odb terms).
proc clock_network {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "the layout has no $port port with a net"
    }
    set network [dict create trunks {} leaves {} gates {} sinks {}]
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL"} {
                dict lappend network sinks $iterm
                continue
            }
            set feeds_tree 1
            if {[$inst findITerm GCLK] ne "NULL"} { dict lappend network gates [$inst getName] }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        dict lappend network [expr {$feeds_tree ? "trunks" : "leaves"}] $net
    }
    return $network
}
