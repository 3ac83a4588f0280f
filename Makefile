# GMP mapper

CONFIG := signoff/gmp_mapper.toml
SIGNOFF_THREADS ?= 4

include flow/flow.mk
include flow/backend.mk

.PHONY: all bench sim units model model-check early signoff ci picture reset-x reset-x-faults scan-shift scan-shift-faults timing-report

all: gds

# Sign-off groups that need only the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/bench

# Every bench run in the project's own simulator
sim:
	SIMULATE="$(SIMULATE)" bash scripts/run_bench.sh

# Unit benches
units:
	bash tests/units/rx/run.sh
	bash tests/units/front/run.sh
	bash tests/units/back/run.sh
	bash tests/units/reg/run.sh

# Protocol models, outside CI
model:
	bash models/run_models.sh

# Reference model self-test, and its planted faults
model-check:
	bash scripts/check_model.sh

# Constraints and taps on the placed layout
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_THREADS) --out build/signoff/early

# Outputs known after reset, on the final netlist
RESET_X_NETLIST ?= $(FINAL_NETLIST)
NETLIST_SIM_ENV = SIMULATE="$(SIMULATE)" SIMULATE_NETLIST_OPTIONS="$(SIMULATE_NETLIST_OPTIONS)" PLATFORM_DIR=$(PLATFORM_DIR)

reset-x: $(RESET_X_NETLIST)
	$(NETLIST_SIM_ENV) python3 scripts/reset_x.py $(RESET_X_NETLIST)

# The same check on planted faults, each of which must fail
reset-x-faults: $(RESET_X_NETLIST)
	for fault in cut-register held-reset; do \
	  ! $(NETLIST_SIM_ENV) python3 scripts/reset_x.py $(RESET_X_NETLIST) --plant $$fault || exit 1; \
	done

# Scan shift through every chain of the final netlist, and the same check on planted faults
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt

scan-shift: $(SCAN_NETLIST)
	$(NETLIST_SIM_ENV) python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --cell-models $(PLATFORM_DIR)/verilog/stdcell

scan-shift-faults: $(SCAN_NETLIST)
	$(NETLIST_SIM_ENV) bash tests/scan_shift_bad/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(PLATFORM_DIR)/verilog/stdcell

# Timing, hold buffers, clock trees and cell mix at every mode and corner, TT included; status 2 is a missed
# limit, which check_timing_report.py holds against the open items
TIMING_DB ?= $(FINAL_DB)
TIMING_REPORT ?= $(BACKEND_BUILD)/reports/timing_$(basename $(notdir $(TIMING_DB))).rpt

timing-report: $(TIMING_DB)
	rm -f $(TIMING_REPORT)
	status=0; PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLOW_THREADS) STAGE_INPUT=$(TIMING_DB) REPORT=$(TIMING_REPORT) \
	  $(LAYOUT) scripts/timing_report.tcl || status=$$?; [ $$status -eq 0 ] || [ $$status -eq 2 ]
	python3 scripts/check_timing_report.py $(TIMING_REPORT) signoff/pending

# Whole sign-off and the project's own checks, outside CI
signoff: gds
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS)
	$(MAKE) timing-report scan-shift reset-x

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Small layout picture for the README, from the last layout
PICTURE_DEF ?= $(FINAL_DEF)
picture: $(PICTURE_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_IMAGE=doc/images/layout.png \
	  LAYOUT_RESOLUTION=0.2 openroad -exit scripts/layout_image.tcl
