# Simulator and equivalence commands for the project's own checks, included by scripts/checks.mk

# Simulation
# The simulator runs in four states unless told otherwise, so every register and memory starts
# unknown. Netlists run with the kit's cell models and their timing blocks switched off.
SIM_TOOL          = poppy
SIM_RUN           = $(SIM_TOOL) sim --threads 4
SIM_TOP           = --top
SIM_SEED          = --seed
SIM_NETLIST_FLAGS = -nospecify
# Time unit for the testbench and models, none of which sets its own
SIM_TIMESCALE     = --timescale 1ns/1ps
# The same simulator with Verilator's options, for testbench builds that the sign-off also runs
# in Verilator
SIM_VERILATE      = $(SIM_TOOL) verilate

# Equivalence
# tools/equiv.sh writes the reference and both jobs from tools/equiv_*.yaml.in and runs the proofs.
# The two budgets add up to 14 minutes, so the check fits its share of the CI run.
EQUIV_RUN            = tools/equiv.sh
EQUIV_THREADS        = 4
EQUIV_RTL_WALL_S     = 600
EQUIV_NETLIST_WALL_S = 240
