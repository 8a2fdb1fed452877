# Long-life derates

# Take the corner role from sign-off, else from the flow
set role slow
foreach source {::SIGNOFF_ROLE ::env(SIGNOFF_ROLE) ::env(FLOW_TIMING_ROLE)} {
    if {[info exists $source]} {
        set role [set $source]
        break
    }
}

# Apply 5% on-chip variation to cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Add the long-life grade, 1.05 x 1.08 = 1.134, to late cell delays, macros included.
# At the fast corner only the clock cells keep it, so that the capture clock of a hold check is slowed.
# The flow loads both corners in one session and takes the slow figures, which also cover fast-corner hold.
set long_life_late [expr {1.05 * 1.08}]
switch -- $role {
    fast    { set_timing_derate -late -cell_delay -clock $long_life_late }
    typical { }
    default { set_timing_derate -late -cell_delay $long_life_late }
}
