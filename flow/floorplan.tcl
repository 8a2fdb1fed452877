# Floorplan

source flow/kit.tcl
source flow/settings/floorplan.tcl
source flow/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_verilog $results/1_synth.v
link_design lpc_top
source flow/timing.tcl

# Outline
set margin $floorplan(margin)
set die_width [expr {$floorplan(core_width) + 2 * $margin}]
set die_height [expr {$floorplan(core_height) + 2 * $margin}]
initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $floorplan(core_width)}] [expr {$margin + $floorplan(core_height)}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $floorplan(track_x) -y_offset 0 -y_pitch $floorplan(track_y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros, found by master and named by bank
set block [ord::get_db_block]
set places {}
foreach {bank x y orientation column} [plan_banks] { dict set places $bank [list $x $y $orientation] }
set placed {}
foreach inst [lsort -command compare_names [macro_instances]] {
    set bank [bank_of [$inst getName]]
    if {$bank eq "" || ![dict exists $places $bank]} {
        error "macro [$inst getName] has no place in the plan"
    }
    if {$bank in $placed} {
        error "bank $bank is claimed by two macros"
    }
    lassign [dict get $places $bank] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $bank
    puts "floorplan: $bank [$inst getName] at $x $y $orientation"
}
if {[llength $placed] != [dict size $places]} {
    error "placed [llength $placed] macros, the plan has [dict size $places]"
}

# Rows beside and under the macros
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Soft blockages in the channels that carry only wires: global placement keeps logic out,
# while buffers and the fabric port registers, which placement moves there itself, stay legal
foreach name $floorplan(wire_channels) {
    create_blockage -region [plan_region $name] -soft
}

source flow/pins.tcl

# Clock gates beside the clock entry, so that the gated branches start at the root
lassign [[[ord::get_db_block] findBTerm clk] getFirstPinLocation] found clock_x clock_y
set gate_x [snap [expr {[ord::dbu_to_microns $clock_x] - 10.0}] $floorplan(track_x)]
set gate_y [expr {[core_y0] + 2 * $floorplan(row_height)}]
foreach inst [lsort -command compare_names [[ord::get_db_block] getInsts]] {
    if {[[$inst getMaster] getName] ne $floorplan(clock_gate)} continue
    place_inst -name [$inst getName] -location [list $gate_x $gate_y] -orientation R0 -status FIRM
    puts "floorplan: clock gate [$inst getName] at $gate_x $gate_y"
    set gate_y [expr {$gate_y + 2 * $floorplan(row_height)}]
}

write_db $results/2_floorplan.odb
