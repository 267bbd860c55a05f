# Tool commands

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

# Synthesis runs gatesyn on tools/synth.tcl
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# Layout stages run in laypnr, which takes OpenROAD's commands
RUN_LAYOUT = laypnr -exit
LAYOUT_HOOKS := tools/hooks
export LAYOUT_HOOKS
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# Equivalence runs eqcheck through tools/eqcheck.tcl
CHECK_EQUIVALENCE = tclsh tools/eqcheck.tcl
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

endif
