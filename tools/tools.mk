# Team tools for the flow stages

# Synthesis reads its script's settings from the environment
SYNTHESIS := gatesyn tools/synth.tcl

# Layout stages are OpenROAD scripts
LAYOUT := laypnr -exit

# Commands of the layout tool's own, which the stage scripts call through layout_hook
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Commands of the layout tool's own in the hand-off sessions, kept apart from the stage hooks so that the
# layout stages' input hashes stay as they were
HANDOFF_HOOKS := tools/handoff_hooks.tcl

# Versions, which enter each stage's input hash
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)

# Simulator for the project's own bench runs, four-state
SIMULATE := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --cache build/sim/cache

# Options the simulator needs for layout netlists: the cells' models run without their timing
SIMULATE_NETLIST_OPTIONS := -nospecify --build-threads 2

# Equivalence of the final netlist with the RTL, through the placed netlist
EQUIVALENCE_NETLIST ?= $(FINAL_NETLIST)

.PHONY: equivalence
EQUIVALENCE_WORK ?= $(LEVEL_BUILD)/equivalence
EQUIVALENCE_PLACED ?= $(PLACE_DB:.odb=.v)
equivalence: final
	EQUIVALENCE_WORK=$(EQUIVALENCE_WORK) bash tools/eqcheck.sh $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_PLACED) $(SYNTH_BUILD)/synth/stages $(PLATFORM_DIR)/lib/NLDM $(RTL_FILES)
