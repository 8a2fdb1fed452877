# Placement settings

# Target density of global placement, kept under the plan's 65% region limit
set place(density) 0.60

# Largest move of detailed placement, in um
set place(max_displacement) 200

# Density allowed in any plan region
set place(region_limit) 0.65
