# Simulator and equivalence commands for the project's own checks, included by scripts/checks.mk

# Simulation
# The simulator runs in four states unless told otherwise, so every register and memory starts
# unknown. Netlists run with the kit's cell models and their timing blocks switched off.
SIM_TOOL          = poppy
SIM_RUN           = $(SIM_TOOL) sim --threads 4
SIM_TOP           = --top
SIM_SEED          = --seed
SIM_NETLIST_FLAGS = -nospecify

# Equivalence
# tools/equiv.sh writes the reference and the job from tools/equiv.yaml.in and runs the proof.
EQUIV_RUN         = tools/equiv.sh
EQUIV_THREADS     = 4
EQUIV_WALL_S      = 3600
