# Layout stages after placement of gmp_mapper

BACKEND_BUILD ?= $(LEVEL_BUILD)/backend
BACKEND_STAGES := $(STAGE_SCRIPTS) $(FLOORPLAN_SETTINGS) flow/settings/cts.tcl flow/hooks.tcl flow/trees.tcl $(LAYOUT_HOOKS)
CTS_DB := $(BACKEND_BUILD)/6_cts.odb

.PHONY: cts

# Run one stage, with its log and run time in the back-end build folder
define backend_stage
	@mkdir -p $(BACKEND_BUILD)/logs
	@echo "flow: $(1) started"
	@start=$$(date +%s); bash -o pipefail -c '$(2) 2>&1 | tee $(BACKEND_BUILD)/logs/$(1).log' \
	  && echo "flow: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(BACKEND_BUILD)/logs/runtimes.log
endef

cts: $(CTS_DB)

# Clock trees, then repair on both corners in every mode
$(BACKEND_BUILD)/hash/cts.sha256: $(PLACE_DB) flow-hash-FORCE
	$(call input_hash,$(PLACE_DB) $(CONSTRAINTS) $(BACKEND_STAGES) flow/cts.tcl)

$(CTS_DB): $(BACKEND_BUILD)/hash/cts.sha256
	$(call backend_stage,cts,$(LAYOUT_ENV) STAGE_INPUT=$(PLACE_DB) STAGE_OUTPUT=$@ $(LAYOUT) flow/cts.tcl)

# Routing, the timing ECO on the routed database, and the final views

ROUTE_DB := $(BACKEND_BUILD)/7_route.odb
ECO_DB := $(BACKEND_BUILD)/8_eco.odb
FINAL_DIR := $(BACKEND_BUILD)/final
FINAL_DB := $(FINAL_DIR)/gmp_mapper.odb
FINAL_DEF := $(FINAL_DIR)/gmp_mapper.def
FINAL_NETLIST := $(FINAL_DIR)/gmp_mapper.v
FINAL_GDS := $(FINAL_DIR)/gmp_mapper.gds
AFTER_CTS_STAGES := $(BACKEND_STAGES) flow/corners.tcl flow/settings/route.tcl

.PHONY: route eco final gds

route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

$(BACKEND_BUILD)/hash/route.sha256: $(CTS_DB) flow-hash-FORCE
	$(call input_hash,$(CTS_DB) $(CONSTRAINTS) $(AFTER_CTS_STAGES) flow/route.tcl)

$(ROUTE_DB): $(BACKEND_BUILD)/hash/route.sha256
	$(call backend_stage,route,$(LAYOUT_ENV) STAGE_INPUT=$(CTS_DB) STAGE_OUTPUT=$@ $(LAYOUT) flow/route.tcl)

$(BACKEND_BUILD)/hash/eco.sha256: $(ROUTE_DB) flow-hash-FORCE
	$(call input_hash,$(ROUTE_DB) $(CONSTRAINTS) $(AFTER_CTS_STAGES) flow/settings/eco.tcl flow/eco.tcl)

$(ECO_DB): $(BACKEND_BUILD)/hash/eco.sha256
	$(call backend_stage,eco,$(LAYOUT_ENV) STAGE_INPUT=$(ROUTE_DB) STAGE_OUTPUT=$@ $(LAYOUT) flow/eco.tcl)

$(BACKEND_BUILD)/hash/final.sha256: $(ECO_DB) flow-hash-FORCE
	$(call input_hash,$(ECO_DB) $(AFTER_CTS_STAGES) flow/finish.tcl)

$(FINAL_DB): $(BACKEND_BUILD)/hash/final.sha256
	@mkdir -p $(FINAL_DIR)
	$(call backend_stage,final,$(LAYOUT_ENV) STAGE_INPUT=$(ECO_DB) STAGE_OUTPUT=$@ $(LAYOUT) flow/finish.tcl)

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB)

# GDS merged from the final DEF and the cells' own layouts
$(BACKEND_BUILD)/hash/gds.sha256: $(FINAL_DB) flow-hash-FORCE
	$(call input_hash,$(FINAL_DEF) flow/stream.py)

$(FINAL_GDS): $(BACKEND_BUILD)/hash/gds.sha256
	$(call backend_stage,gds,klayout -zz -r flow/stream.py -rd in_def=$(FINAL_DEF) -rd out_gds=$@ -rd platform=$(PLATFORM_DIR))
