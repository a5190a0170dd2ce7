# How the flow calls the installed tools. Versions in use:
#   gatesyn 0.19.0 (synthesis), laypnr 0.25.0 (place and route),
#   poppy 2026-12-14 (simulation), eqcheck 0.14.0 (equivalence)

THREADS ?= 6

# Synthesis: TOP, file list, SDC, output folder, macro Liberty
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: an OpenROAD Tcl script, run to its end
PLACE_AND_ROUTE = laypnr -exit

# Pictures, from a DEF, since laypnr draws none
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

SIMULATE = poppy sim
# Equivalence: TOP, netlist, synthesis folder, work folder, scan (0 or 1), file list, Liberty
EQUIVALENCE = tools/equiv.sh

TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version

# The flow's steps that use the place-and-route tool's own commands
export TOOL_HOOKS := $(CURDIR)/tools/hooks.tcl
