# Revision 0x02 of gmp_mapper: ALIGN_LOST, a metal-only change on the release 1.1 base

REV02_DIR := eco/rev02
REV02_BUILD ?= build/rev02
REV02_SOURCES := $(REV02_BUILD)/src
REV02_DESIGN := $(REV02_SOURCES)/design.json
REV02_RECORD := $(REV02_DIR)/change.txt
REV02_CONFIG := signoff/gmp_mapper_rev02.toml
REV02_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV02_DESIGN)"))["files"]))')
REV02_FLOW := $(REV02_BUILD)/flow
REV02_BACKEND := $(REV02_BUILD)/backend
REV02_ECO := $(REV02_BACKEND)/eco
REV02_FINAL := $(REV02_BACKEND)/final
REV02_FINAL_DB := $(REV02_FINAL)/gmp_mapper.odb
REV02_FINAL_DEF := $(REV02_FINAL)/gmp_mapper.def
REV02_FINAL_NETLIST := $(REV02_FINAL)/gmp_mapper.v
REV02_FINAL_GDS := $(REV02_FINAL)/gmp_mapper.gds
REV02_PLACED_NETLIST := $(REV02_FLOW)/5_place.v
REV02_CHAINS := $(REV02_FLOW)/reports/scan_chains.txt
REV02_SPARES := $(REV02_FLOW)/reports/spares.tsv
REV02_SYNTH := $(REV02_FLOW)/synth/gmp_mapper.v

# The change's checks run in sub-makes on its own build folders. The equivalence proof goes from the patched RTL
# through its own synthesis to the placed netlist with the change's edits.
# Files of the change that the project's checks read as built, so that a sub-make takes them as they stand
REV02_BUILT := $(REV02_FINAL_DB) $(REV02_FINAL_DEF) $(REV02_FINAL_NETLIST) $(REV02_FINAL)/gmp_mapper.pg.v \
  $(REV02_FINAL_GDS) $(REV02_SYNTH) $(REV02_FLOW)/hash/synth.sha256 $(REV02_BACKEND)/hash/final.sha256 \
  $(REV02_BACKEND)/hash/gds.sha256
REV02_OLD = $(foreach file,$(REV02_BUILT),-o $(file))
REV02_MAKE = $(MAKE) --no-print-directory REV02_SUBMAKE=1 LAYOUT_FROZEN=1 SIGNOFF_PART_FLAGS="$(REV02_OLD)" \
  SIGNOFF_LOGS=$(REV02_BUILD)/logs \
  CONFIG=$(REV02_CONFIG) FLOW_BUILD=$(REV02_FLOW) \
  BACKEND_BUILD=$(REV02_BACKEND) RTL_FILES="$(REV02_RTL)" CHANGE_RECORD=$(REV02_RECORD) \
  EQUIVALENCE_WORK=$(REV02_BUILD)/equivalence EQUIVALENCE_SYNTH=$(REV02_SYNTH) $(REV02_OLD)

# Run one stage of the change, with its log and run time in the change's back-end folder
define rev02_stage
	@mkdir -p $(REV02_BACKEND)/logs
	@echo "rev02: $(1) started"
	@start=$$(date +%s); bash -o pipefail -c '$(2) 2>&1 | tee $(REV02_BACKEND)/logs/$(1).log' \
	  && echo "rev02: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(REV02_BACKEND)/logs/runtimes.log
endef

.PHONY: rev02 rev02-picture rev02-sources rev02-synth rev02-bench rev02-sim rev02-model-check rev02-equivalence-fault signoff-rev02 release-rev02 rev02-masks \
  rev02-masks-faults rev02-abstract-faults

ifndef REV02_SUBMAKE

rev02: $(REV02_FINAL_GDS) $(REV02_PLACED_NETLIST) $(REV02_CHAINS) $(REV02_SPARES) $(REV02_SYNTH)
rev02-sources: $(REV02_DESIGN)

# Patched copies of the RTL, the bench and the reference model
$(REV02_BUILD)/hash/sources.sha256: flow-hash-FORCE
	$(call input_hash,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) model/gmp_model.py design.json \
	  $(wildcard $(REV02_DIR)/*.patch) $(REV02_DIR)/design.py)

$(REV02_DESIGN): $(REV02_BUILD)/hash/sources.sha256
	rm -rf $(REV02_SOURCES)
	mkdir -p $(REV02_SOURCES)
	cp -r rtl tb model $(REV02_SOURCES)/
	for patch in $(wildcard $(REV02_DIR)/*.patch); do patch -s -p1 -d $(REV02_SOURCES) < $$patch || exit 1; done
	python3 $(REV02_DIR)/design.py design.json $(REV02_SOURCES) > $@.new && mv $@.new $@

# The patched RTL synthesized as the base was, for the equivalence proofs; the layout keeps the base's cells
rev02-synth: $(REV02_SYNTH)
$(REV02_SYNTH): $(REV02_DESIGN)
	$(MAKE) --no-print-directory REV02_SUBMAKE=1 FLOW_BUILD=$(REV02_FLOW) RTL_FILES="$(REV02_RTL)" synth

# Every bench run on the patched copy in the project's own simulator
rev02-sim: $(REV02_DESIGN)
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(REV02_DESIGN) BENCH_BUILD=$(REV02_BUILD)/sim bash scripts/run_bench.sh

# The patched reference model's self-test, with the planted fault of the new bit among the others
rev02-model-check: $(REV02_DESIGN)
	MODEL=$(REV02_SOURCES)/model/gmp_model.py MODEL_PLANTS=align-lost bash scripts/check_model.sh

rev02-bench: $(REV02_DESIGN)
	signoff run $(REV02_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(REV02_BUILD)/signoff/bench

# The change in a scratch session on the base's DEF, routed on M5 and below, and spliced into that DEF
$(REV02_BACKEND)/hash/eco.sha256: $(FINAL_DB) flow-hash-FORCE
	$(call input_hash,$(FINAL_DEF) $(REV02_RECORD) flow/metal_eco.tcl flow/change_record.tcl flow/settings/kit.tcl \
	  flow/settings/metal_eco.tcl scripts/splice_def.py flow/read_def.tcl)

$(REV02_ECO)/gmp_mapper.odb: $(REV02_BACKEND)/hash/eco.sha256
	@mkdir -p $(REV02_ECO)
	$(call rev02_stage,metal_eco,PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLOW_THREADS) STAGE_INPUT=$(FINAL_DEF) \
	  STAGE_OUTPUT=$(REV02_ECO)/routed.def CHANGE_RECORD=$(REV02_RECORD) $(LAYOUT) flow/metal_eco.tcl)
	python3 scripts/splice_def.py $(FINAL_DEF) $(REV02_ECO)/routed.def $(REV02_ECO)/changed_nets.txt \
	  $(REV02_ECO)/gmp_mapper.def
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_INPUT=$(REV02_ECO)/gmp_mapper.def STAGE_OUTPUT=$@ $(LAYOUT) flow/read_def.tcl

# Final views of the change, written as the base's are
$(REV02_BACKEND)/hash/final.sha256: $(REV02_ECO)/gmp_mapper.odb flow-hash-FORCE
	$(call input_hash,$(REV02_ECO)/gmp_mapper.def flow/read_def.tcl $(AFTER_CTS_STAGES) flow/finish.tcl)

$(REV02_FINAL_DB): $(REV02_BACKEND)/hash/final.sha256
	@mkdir -p $(REV02_FINAL)
	$(call rev02_stage,final,$(LAYOUT_ENV) STAGE_INPUT=$(REV02_ECO)/gmp_mapper.odb STAGE_OUTPUT=$@ $(LAYOUT) flow/finish.tcl)

$(REV02_FINAL_DEF) $(REV02_FINAL_NETLIST) $(REV02_FINAL)/gmp_mapper.pg.v: $(REV02_FINAL_DB)

$(REV02_BACKEND)/hash/gds.sha256: $(REV02_FINAL_DB) flow-hash-FORCE
	$(call input_hash,$(REV02_FINAL_DEF) flow/stream.py)

$(REV02_FINAL_GDS): $(REV02_BACKEND)/hash/gds.sha256
	$(call rev02_stage,gds,klayout -zz -r flow/stream.py -rd in_def=$(REV02_FINAL_DEF) -rd out_gds=$@ -rd platform=$(PLATFORM_DIR))

# The same edits on the base's placed netlist, for the equivalence proof through it
$(REV02_PLACED_NETLIST): $(PLACE_DB) $(REV02_RECORD) flow/change_record.tcl flow/apply_change.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_INPUT=$(PLACE_DB) STAGE_OUTPUT=$@ CHANGE_RECORD=$(REV02_RECORD) \
	  $(LAYOUT) flow/apply_change.tcl

# The stitch's chain file with the chains that the change lengthens, and the placement's spare record
$(REV02_CHAINS): $(FLOW_BUILD)/reports/scan_chains.txt $(REV02_RECORD)
	@mkdir -p $(@D)
	awk 'FNR == NR { if ($$1 == "chain") grown[$$2] = $$3; next } \
	  !/^#/ && ($$1 in grown) { $$4 += grown[$$1] } { print }' $(REV02_RECORD) $< > $@

$(REV02_SPARES): $(FLOW_BUILD)/reports/spares.tsv
	@mkdir -p $(@D)
	cp $< $@

# The equivalence proof on a placed netlist with one wrong edit, which must fail
REV02_WRONG := $(REV02_BUILD)/wrong_edit
rev02-equivalence-fault: rev02
	@mkdir -p $(REV02_WRONG)
	bash tests/change_bad/wrong_edit.sh $(REV02_RECORD) $(REV02_WRONG)/change.txt
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_INPUT=$(PLACE_DB) STAGE_OUTPUT=$(REV02_WRONG)/5_place.v \
	  CHANGE_RECORD=$(REV02_WRONG)/change.txt $(LAYOUT) flow/apply_change.tcl
	if $(REV02_MAKE) equivalence EQUIVALENCE_PLACED=$(REV02_WRONG)/5_place.v \
	  EQUIVALENCE_WORK=$(REV02_WRONG)/equivalence > $(REV02_WRONG)/equivalence.log 2>&1; then \
	  echo "rev02: the proof passed a wrong edit, see $(REV02_WRONG)/equivalence.log"; exit 1; fi
	grep "^equivalence: .* FAIL" $(REV02_WRONG)/equivalence.log
	@echo "rev02: the proof refused the wrong edit"

# Sign-off of the change: the command on its own configuration, then the project's checks on the changed
# database, each in a sub-make that takes the change's files as built, and the comparison with the base's views
REV02_PARTS = $(SIGNOFF_PARTS) change-views
signoff-rev02: rev02 $(FINAL_GDS) $(HANDOFF_LEF)
	$(REV02_MAKE) signoff SIGNOFF_PARTS="$(REV02_PARTS)"

release-rev02: rev02 $(FINAL_GDS) $(HANDOFF_LEF)
	$(REV02_MAKE) signoff SIGNOFF_PARTS="$(REV02_PARTS)" SIGNOFF_FLAGS=--release RELEASE=1

# Layout picture of the change, with the cluster that it took marked
rev02-picture: rev02
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(REV02_FINAL_DEF) CHANGE_RECORD=$(REV02_RECORD)

# One of the project's checks on the changed database, as in make rev02-timing-report
rev02-%: rev02
	$(REV02_MAKE) $*

# Masks that the change cuts again, from a layer-by-layer comparison with the base, and its planted faults
rev02-masks: rev02 $(FINAL_GDS)
	$(REV02_MAKE) change-masks

rev02-masks-faults: rev02 $(FINAL_GDS)
	bash tests/masks_bad/run.sh $(FINAL_GDS) $(REV02_FINAL_GDS) $(PLATFORM_DIR) $(REV02_BUILD)/masks_bad

rev02-abstract-faults: $(HANDOFF_LEF)
	bash tests/abstract_bad/run.sh $(HANDOFF_LEF) $(REV02_BUILD)/abstract_bad

endif

# Views of the change against the base's, in the change's sub-make: the masks, layer by layer, and the
# abstract, which must be unchanged
REV02_BASE_FINAL := build/backend/final
REV02_BASE_HANDOFF := build/backend/handoff
.PHONY: change-masks change-views
change-masks:
	@mkdir -p $(BACKEND_BUILD)/reports
	klayout -zz -r scripts/compare_masks.py -rd base=$(REV02_BASE_FINAL)/gmp_mapper.gds -rd changed=$(FINAL_GDS) \
	  -rd platform=$(PLATFORM_DIR) -rd threads=$(HANDOFF_THREADS) -rd report=$(BACKEND_BUILD)/reports/masks.rst

change-views: change-masks $(HANDOFF_LEF)
	python3 scripts/compare_abstracts.py $(REV02_BASE_HANDOFF)/gmp_mapper.lef $(HANDOFF_LEF)
