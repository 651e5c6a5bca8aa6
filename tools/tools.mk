# Commands of the installed synthesis and layout tools, for the project's Makefile

SYNTH_TOOL = gatesyn
PNR_TOOL   = laypnr

# Synthesis runs its own Tcl script, with the settings in the environment.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# The layout tool takes OpenROAD's command line and Tcl.
PNR_RUN      = $(PNR_TOOL) -exit -no_splash -no_init -threads $(THREADS)
