# Layout picture

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
