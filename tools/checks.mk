# Tool commands of the project's checks

# Layout checks: laypnr runs the OpenROAD scripts in checks/ on 2 threads
LAYOUT_CHECK = laypnr -threads 2 -no_splash -exit

# Simulation: poppy in four states, compiling on 4 threads and running on 2. Every run here is
# zero-delay, so the kit's models run without their specify blocks and timing checks.
# Arguments: the top modules, then a file list.
simulate_check = poppy sim --build-threads 4 --threads 2 -nospecify $(foreach top,$(1),--top $(top)) -f $(2)

# GDS checks: a Python that holds KLayout's module
GDS_PYTHON ?= $(PYTHON_EXE)
