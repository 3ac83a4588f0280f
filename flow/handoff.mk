# Hand-off views of gmp_mapper

HANDOFF_DIR := $(BACKEND_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
STA ?= sta

FINAL_PG_NETLIST := $(FINAL_DIR)/gmp_mapper.pg.v
HANDOFF_GDS := $(HANDOFF_DIR)/gmp_mapper.gds
HANDOFF_NETLISTS := $(HANDOFF_DIR)/gmp_mapper.v $(HANDOFF_DIR)/gmp_mapper.pg.v
HANDOFF_LEF := $(HANDOFF_DIR)/gmp_mapper.lef
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gmp_mapper_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/gmp_mapper_$(mode).sdc)
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/gmp_mapper_func_model.sdc
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gmp_mapper_$(corner).lib)
HANDOFF_READBACK := $(HANDOFF_WORK)/layout_readback.ok $(HANDOFF_WORK)/timing_readback.ok
HANDOFF_ENV = $(LAYOUT_ENV) NUM_THREADS=$(HANDOFF_THREADS) STAGE_INPUT=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff timing-model-check timing-model-wrong-corner

# To build from a copy of the final folder, point BACKEND_BUILD at the copy and pass make -o for each of its
# files, or make brings the copy up to date by running the whole back end in it.
handoff: $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_LEF) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS) \
  $(HANDOFF_READBACK) timing-model-check
	@echo "handoff: views in $(HANDOFF_DIR), run times in $(HANDOFF_WORK)/logs/runtimes.log"

# Run one step, with its log and run time in the hand-off's work folder
define handoff_step
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: $(1) started"
	@start=$$(date +%s); bash -o pipefail -c '$(2) 2>&1 | tee $(HANDOFF_WORK)/logs/$(1).log' \
	  && echo "handoff: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/logs/runtimes.log
endef

# Copy the GDS and the netlists: the .v without fill, decap and tap cells or supplies, the .pg.v with them
$(FINAL_PG_NETLIST): $(FINAL_DB)

$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gmp_mapper.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gmp_mapper.pg.v: $(FINAL_PG_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# Abstract, parasitics at each corner and the constraints of each mode, from one session
$(HANDOFF_LEF) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODEL_SDC) &: $(FINAL_DB) $(CONSTRAINTS) \
  flow/handoff.tcl flow/handoff_libraries.tcl
	$(call handoff_step,views,$(HANDOFF_ENV) $(LAYOUT) flow/handoff.tcl)

# Timing model at one corner, in a session that has only that corner's libraries
$(HANDOFF_DIR)/gmp_mapper_%.lib: $(HANDOFF_DIR)/gmp_mapper_%.spef $(HANDOFF_MODEL_SDC) flow/handoff_model.tcl \
  flow/handoff_libraries.tcl $(HANDOFF_HOOKS)
	$(call handoff_step,model_$*,$(HANDOFF_ENV) HANDOFF_HOOKS=$(HANDOFF_HOOKS) HANDOFF_CORNER=$* $(LAYOUT) \
	  flow/handoff_model.tcl)

# Read the GDS and the abstract back in KLayout
$(HANDOFF_WORK)/layout_readback.ok: $(HANDOFF_GDS) $(HANDOFF_LEF) $(FINAL_DEF) flow/handoff_read_layout.py
	rm -f $@
	$(call handoff_step,layout_readback,klayout -zz -r flow/handoff_read_layout.py -rd gds=$(HANDOFF_GDS) \
	  -rd final_gds=$(FINAL_GDS) -rd lef=$(HANDOFF_LEF) -rd def=$(FINAL_DEF) -rd platform=$(PLATFORM_DIR))
	touch $@

# Read the constraints and the models back in OpenSTA on the final netlist; a warning fails the step too
$(HANDOFF_WORK)/timing_readback.ok: $(HANDOFF_SDC) $(HANDOFF_MODELS) $(HANDOFF_DIR)/gmp_mapper.v \
  flow/handoff_read_timing.tcl flow/handoff_libraries.tcl
	rm -f $@
	$(call handoff_step,timing_readback,PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/gmp_mapper.v $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	  flow/handoff_read_timing.tcl)
	! grep -n '^Warning' $(HANDOFF_WORK)/logs/timing_readback.log
	touch $@

# Model arcs against flat timing of the routed netlist at each corner
timing-model-check: $(HANDOFF_MODELS) $(HANDOFF_SPEF) $(HANDOFF_DIR)/gmp_mapper.v
	$(call handoff_step,timing_model_check,PLATFORM_DIR=$(PLATFORM_DIR) STA=$(STA) python3 scripts/check_timing_model.py \
	  --handoff $(HANDOFF_DIR) --netlist $(HANDOFF_DIR)/gmp_mapper.v --corners $(HANDOFF_CORNERS))

# The same check given the FF model as the SS one, which must fail
timing-model-wrong-corner: $(HANDOFF_MODELS) $(HANDOFF_SPEF) $(HANDOFF_DIR)/gmp_mapper.v
	PLATFORM_DIR=$(PLATFORM_DIR) STA=$(STA) bash tests/timing_model_bad/run.sh $(HANDOFF_DIR)
