# Tool command lines for the flow. The top-level Makefile names only the variables below.

THREADS ?= 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
# The anti-windup revision's synthesis, built like the base's (tools/eco_synth.tcl)
ECO_SYNTH_RUN = $(SYNTH_TOOL) tools/eco_synth.tcl

# Floorplan, grid, placement and repair
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Pictures
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; eqcheck --version

# Equivalence of the placed netlist with the RTL
EQUIV_SCRIPT = tools/equiv.sh
