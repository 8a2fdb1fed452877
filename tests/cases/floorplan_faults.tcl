# Floorplan faults for the floorplan check

source flow/kit.tcl
read_def $::env(CHECK_GOOD_DEF)
set block [ord::get_db_block]

# Turn the lane 0 bank back to the library's orientation
foreach inst [$block getInsts] {
    if {[string match {g_lane*0*u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# Move the lowest fabric read data bit to the west edge
place_pin -pin_name {fab_rd_data[0]} -layer Metal3 -location {0 1000.02} -pin_size {1.2 0.2} -force_to_die_boundary

# Drop the soft keep-out of the westmost wire channel
set westmost ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    if {$westmost eq "" || [[$blockage getBBox] xMin] < [[$westmost getBBox] xMin]} { set westmost $blockage }
}
odb::dbBlockage_destroy $westmost

# Move one cell of lane 0 out of its fence, into the west zone
set member [lindex [[$block findGroup fence_lane0] getInsts] 0]
$member setLocation [ord::microns_to_dbu 100.0] [ord::microns_to_dbu 1000.0]

write_def $::env(CHECK_BAD_DEF)
