# Kit views and corners

# The sign-off reads the kit's views as the flow platform packages them, with its via rule
# names, so the layout is built from the same copies.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Read the physical views, technology first
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/$macro_master.lef

# Read both timing corners, macros beside their cells
define_corners slow fast
read_liberty -corner slow $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/lib/${macro_master}_slow_1p08V_125C.lib
read_liberty -corner fast $views/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/lib/${macro_master}_fast_1p32V_m55C.lib
