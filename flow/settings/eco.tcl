# ECO settings

# Threads of the ECO session
set eco(threads) 4

# Repair margins on the extracted layout, in ns. The second whole sign-off run read hold
# 0.024 ns worse than the final step (0.020 against 0.044) and setup 0.021 ns better, so only
# hold keeps a margin.
set eco(setup_margin) 0.0
set eco(hold_margin)  0.03

# Take a trial margin from the make command line (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN)
foreach {name variable} {setup_margin ECO_SETUP_MARGIN hold_margin ECO_HOLD_MARGIN} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set eco($name) $::env($variable)
    }
}
