# Tool commands of the project's checks

# Layout checks: laypnr runs the OpenROAD scripts in checks/ on 2 threads
LAYOUT_CHECK = laypnr -threads 2 -no_splash -exit

# Simulation: poppy in four states, compiling on 4 threads and running on 2.
# Arguments: the top modules, then a file list.
simulate_check = poppy sim --build-threads 4 --threads 2 $(foreach top,$(1),--top $(top)) -f $(2)

# Gate-level simulation: the kit's cell models without their specify blocks
simulate_netlist_check = $(call simulate_check,$(1),$(2)) -nospecify
