# Simulator (poppy) command line for the checks in checks/checks.mk

# $(call sim_run,TOP,SOURCES,CELL_LIBRARIES,PLUSARGS,THREADS)
# Compiles and runs at once, in four states from an unknown start. The kit's cell models are read as libraries,
# with their specify blocks left out, so that cells switch without delay. The run exits 1 on $error or $fatal.
sim_run = $(SIM) sim $(2) $(foreach library,$(3),-v $(library)) --top $(1) -nospecify --seed 1 --threads $(5) $(4)
