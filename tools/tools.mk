# How each step calls its tool. The Makefile names only these variables.

# synthesis: tools/synth.tcl, with its settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*

# layout: OpenROAD's command line and Tcl; the few steps that need the
# router's own commands are procedures in layout_hooks.tcl
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# timing of a saved layout, one mode a session
TIMING = laypnr -no_splash -threads 1 -exit

# equivalence: reference from the RTL, job file and proof, in one hook
EQUIVALENCE = tools/equivalence.sh

# GDS merge: KLayout's Python module
GDS_MERGE = $(PYTHON_EXE)

# ---------------------------------------------------------------------------
# simulation: compiled and run in four states at once, exit 1 on $error
SIM_THREADS = 2
SIMULATE = poppy sim --threads $(SIM_THREADS)
SIMULATE_FILES = -f
SIMULATE_TOP = --top
SIMULATE_SEED = --seed
# netlists run from X with the kit's cell models and no specify blocks
SIMULATE_NETLIST = -nospecify
