# Tools of the flow's steps (see tools/README.rst). Every step gets THREADS threads.

SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr

# Synthesis runs tools/synth.tcl from the repository root
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# The layout scripts under flow/ run in the router's Tcl shell and exit at their end
ROUTER_RUN = $(ROUTER_TOOL) -no_splash -threads $(THREADS) -exit

# Versions, hashed into every stage stamp so that a new release reruns the flow
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(ROUTER_TOOL) -version 2>&1 | head -1)
