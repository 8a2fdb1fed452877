# Layout picture

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Hide the power grid, the signal wires, fill and labels, so that macros, cells, pins and the
# clock wires show
set hidden {
    {Nets/Power false}
    {Nets/Ground false}
    {Nets/Signal false}
    {Misc/Instances/Names false}
    {Misc/Instances/Pins false}
    {Instances/Physical/Fill\ cell false}
    {Misc/Regions false}
}
set options {}
foreach option $hidden {
    lappend options -display_option $option
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
