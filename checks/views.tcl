# Kit views for the checks

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Liberty of each corner, cells first and the macro last
set corner_views [dict create \
    slow    [list sg13g2_stdcell_slow_1p08V_125C ${macro_master}_slow_1p08V_125C] \
    fast    [list sg13g2_stdcell_fast_1p32V_m40C ${macro_master}_fast_1p32V_m55C] \
    typical [list sg13g2_stdcell_typ_1p20V_25C ${macro_master}_typ_1p20V_25C]]

# Read the timing views of one corner
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    if {![dict exists $corner_views $corner]} {
        error "unknown corner '$corner', expected one of [dict keys $corner_views]"
    }
    foreach name [dict get $corner_views $corner] {
        read_liberty $views/lib/$name.lib
    }
}

# Read the physical views, technology first
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/$macro_master.lef

# Read the layout, a database of the flow or a DEF
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
    error "no layout at $layout"
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]
