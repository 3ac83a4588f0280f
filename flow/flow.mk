# Layout flow of gmp_mapper

# Level that the layout builds: the block gmp_mapper in build/, or a derivative with an outline of its own in a
# folder named after it. Every level lays out the block's synthesized netlist.
LEVEL ?= gmp_mapper
level_build = $(if $(filter gmp_mapper,$(1)),build,build/$(1))
LEVEL_BUILD := $(call level_build,$(LEVEL))
LEVEL_SETTINGS := flow/settings/levels/$(LEVEL).tcl
ifeq ($(wildcard $(LEVEL_SETTINGS)),)
$(error no floorplan settings $(LEVEL_SETTINGS) for level $(LEVEL))
endif
FLOORPLAN_SETTINGS := flow/settings/floorplan.tcl $(LEVEL_SETTINGS)

FLOW_BUILD ?= $(LEVEL_BUILD)/flow
SYNTH_BUILD ?= $(if $(filter gmp_mapper,$(LEVEL)),$(FLOW_BUILD),build/flow)

include tools/tools.mk

FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
STAGE_SCRIPTS := flow/load.tcl flow/settings/kit.tcl
CELL_LEFS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

SYNTH_NETLIST := $(SYNTH_BUILD)/synth/gmp_mapper.v
SYNTH_HASH := $(SYNTH_BUILD)/hash/synth.sha256
FLOORPLAN_DB := $(FLOW_BUILD)/2_floorplan.odb
PDN_DB := $(FLOW_BUILD)/3_pdn.odb
SCAN_DB := $(FLOW_BUILD)/4_scan.odb
PLACE_DB := $(FLOW_BUILD)/5_place.odb
PLACE_DEF := $(FLOW_BUILD)/5_place.def

.PHONY: synth floorplan pdn scan place check-floorplan floorplan-faults flow-clean flow-hash-FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DB)

# Each stage reruns only when the hash of its inputs' content changes: the hash file is rewritten only then,
# and the stage's output depends on it.
define input_hash
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage, with its log beside the databases (or in the folder given third) and its run time at the end
define run_stage
	@mkdir -p $(or $(3),$(FLOW_BUILD))/logs
	@echo "flow: $(1) started"
	@start=$$(date +%s); bash -o pipefail -c '$(2) 2>&1 | tee $(or $(3),$(FLOW_BUILD))/logs/$(1).log' \
	  && echo "flow: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(or $(3),$(FLOW_BUILD))/logs/runtimes.log
endef

LAYOUT_ENV = FLOW_LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLOW_THREADS) SDC_FILE=constraints/func.sdc \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# Synthesis, then the cell count by unit
$(SYNTH_HASH): flow-hash-FORCE
	$(call input_hash,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl design.json)

$(SYNTH_NETLIST): $(SYNTH_HASH)
	$(call run_stage,synth,DESIGN_TOP=gmp_mapper SYNTH_OUT=$(SYNTH_BUILD)/synth ASAP7_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	  SYNTH_THREADS=$(FLOW_THREADS) SYNTH_VT="LVT RVT" SYNTH_DONT_USE="" SYNTH_MACROS="fakeregfile_32x46 fakeregfile_128x64" \
	  SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc $(SYNTHESIS),$(SYNTH_BUILD))
	tclsh scripts/unit_cells.tcl $@ $(CELL_LEFS) $(MACRO_LEFS) > $(SYNTH_BUILD)/synth/units.rpt
	@cat $(SYNTH_BUILD)/synth/units.rpt

# Floorplan: outline, lane tiles, payload store, taps and pins
$(FLOW_BUILD)/hash/floorplan.sha256: $(SYNTH_NETLIST) flow-hash-FORCE
	$(call input_hash,$(SYNTH_NETLIST) $(CONSTRAINTS) $(STAGE_SCRIPTS) flow/floorplan.tcl $(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOW_BUILD)/hash/floorplan.sha256
	$(call run_stage,floorplan,$(LAYOUT_ENV) STAGE_INPUT=$(SYNTH_NETLIST) STAGE_OUTPUT=$@ $(LAYOUT) flow/floorplan.tcl)

# Power grid
$(FLOW_BUILD)/hash/pdn.sha256: $(FLOORPLAN_DB) flow-hash-FORCE
	$(call input_hash,$(FLOORPLAN_DB) $(CONSTRAINTS) $(STAGE_SCRIPTS) flow/pdn.tcl $(FLOORPLAN_SETTINGS) flow/settings/pdn.tcl)

$(PDN_DB): $(FLOW_BUILD)/hash/pdn.sha256
	$(call run_stage,pdn,$(LAYOUT_ENV) STAGE_INPUT=$(FLOORPLAN_DB) STAGE_OUTPUT=$@ $(LAYOUT) flow/pdn.tcl)

# Scan flop swap
$(FLOW_BUILD)/hash/scan.sha256: $(PDN_DB) flow-hash-FORCE
	$(call input_hash,$(PDN_DB) $(CONSTRAINTS) $(STAGE_SCRIPTS) flow/scan_swap.tcl)

$(SCAN_DB): $(FLOW_BUILD)/hash/scan.sha256
	$(call run_stage,scan,$(LAYOUT_ENV) STAGE_INPUT=$(PDN_DB) STAGE_OUTPUT=$@ $(LAYOUT) flow/scan_swap.tcl)

# Global placement, chains, repair and legal placement
$(FLOW_BUILD)/hash/place.sha256: $(SCAN_DB) flow-hash-FORCE
	$(call input_hash,$(SCAN_DB) $(CONSTRAINTS) $(STAGE_SCRIPTS) flow/place.tcl flow/trees.tcl flow/spares.tcl flow/scan_stitch.tcl flow/settings/scan.tcl flow/settings/place.tcl \
	  flow/settings/spares.tcl $(FLOORPLAN_SETTINGS))

$(PLACE_DB): $(FLOW_BUILD)/hash/place.sha256
	$(call run_stage,place,$(LAYOUT_ENV) STAGE_INPUT=$(SCAN_DB) STAGE_OUTPUT=$@ $(LAYOUT) flow/place.tcl)

$(PLACE_DEF): $(PLACE_DB)

# Floorplan and scan targets on the placed design, and the same check on planted faults, each of which must fail
check-floorplan: $(PLACE_DEF)
	FLOW_LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(PLACE_DEF) FLOORPLAN_REPORT=$(FLOW_BUILD)/reports/floorplan.rpt \
	  $(LAYOUT) scripts/check_floorplan.tcl

floorplan-faults: $(PLACE_DEF)
	FLOW_LEVEL=$(LEVEL) LAYOUT="$(LAYOUT)" PLATFORM_DIR=$(PLATFORM_DIR) bash tests/floorplan_bad/run.sh $(PLACE_DEF) \
	  $(FLOW_BUILD)/reports/floorplan.rpt $(FLOW_BUILD)/floorplan_bad

# Floorplan stops of the derivative on bad settings, each of which must stop the floorplan, while the level's own
# settings pass
.PHONY: floorplan-stops bank-paths bank-paths-faults
floorplan-stops: $(SYNTH_NETLIST)
	LAYOUT="$(LAYOUT)" PLATFORM_DIR=$(PLATFORM_DIR) bash tests/floorplan_stops/run.sh $(SYNTH_NETLIST) \
	  $(call level_build,gmp_mapper_ns)/floorplan_stops

# Bank-to-reorder path groups on the core clock at placement, at the level and at the block, and the same report
# on bad path groups, each of which must fail
BLOCK_PLACE_DB := $(call level_build,gmp_mapper)/flow/5_place.odb
bank-paths: $(PLACE_DB)
	@mkdir -p $(FLOW_BUILD)/reports
	{ echo "level $(LEVEL), $(PLACE_DB)"; PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DB=$(PLACE_DB) $(LAYOUT) scripts/bank_paths.tcl; \
	  echo "block gmp_mapper, $(BLOCK_PLACE_DB)"; PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DB=$(BLOCK_PLACE_DB) $(LAYOUT) scripts/bank_paths.tcl; } \
	  2>&1 | grep "^level\|^block\|^bank_paths:" | tee $(FLOW_BUILD)/reports/bank_paths.txt; \
	  ! grep -q "FAIL" $(FLOW_BUILD)/reports/bank_paths.txt && [ $$(grep -c "worst" $(FLOW_BUILD)/reports/bank_paths.txt) -eq 6 ]

bank-paths-faults: $(PLACE_DB)
	LAYOUT="$(LAYOUT)" PLATFORM_DIR=$(PLATFORM_DIR) bash tests/bank_paths_bad/run.sh $(PLACE_DB) $(LEVEL_BUILD)/bank_paths_bad

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/hash $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/[2-5]_*
