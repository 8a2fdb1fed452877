# Layout without macros

source flow/kit.tcl
set_thread_count 1
read_db $::env(BUDGET_GOOD_ODB)

# Remove every macro, so that no row or column is left to cut. Their nets are freed first,
# because the flow marks some of them don't-touch.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch false }
    }
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
    incr removed
}
puts "budget faults: $removed macros removed"
write_db $::env(BUDGET_BAD_ODB)
