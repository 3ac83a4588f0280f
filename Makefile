# GMP mapper

SHELL := /bin/bash
CONFIG := signoff/gmp_mapper.toml
SIGNOFF_THREADS ?= 4

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk

.PHONY: all bench sim sim-gates sim-late-sync units model model-check early signoff release ci picture unit-picture reset-x reset-x-faults scan-shift scan-shift-faults timing-report timing-report-faults

all: gds

# Sign-off groups that need only the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/bench

# Every bench run in the project's own simulator
sim:
	SIMULATE="$(SIMULATE)" bash scripts/run_bench.sh

# Every bench run with the clock-gate check bound to each gate, and again with synchronizers whose first stage
# may resolve a cycle late
sim-gates:
	SIMULATE="$(SIMULATE)" BENCH_VARIANT=gates BENCH_EXTRA=tb/gate_checks.sv bash scripts/run_bench.sh

sim-late-sync:
	SIMULATE="$(SIMULATE)" BENCH_VARIANT=late_sync BENCH_REPLACE=rtl/sync_cell.sv:tb/models/sync_cell_late.sv \
	  bash scripts/run_bench.sh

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
CHANGE_RECORD ?=

scan-shift: $(SCAN_NETLIST)
	$(NETLIST_SIM_ENV) CHANGE_RECORD=$(CHANGE_RECORD) python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --cell-models $(PLATFORM_DIR)/verilog/stdcell

scan-shift-faults: $(SCAN_NETLIST)
	$(NETLIST_SIM_ENV) CHANGE_RECORD=$(CHANGE_RECORD) bash tests/scan_shift_bad/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) \
	  $(PLATFORM_DIR)/verilog/stdcell

# Timing, hold buffers, clock trees and cell mix at every mode and corner, TT included; status 2 is a missed
# limit, which check_timing_report.py holds against the open items
TIMING_DB ?= $(FINAL_DB)
TIMING_REPORT ?= $(BACKEND_BUILD)/reports/timing_$(basename $(notdir $(TIMING_DB))).rpt

TIMING_NETLIST ?= $(SYNTH_NETLIST)

timing-report: $(TIMING_DB)
	rm -f $(TIMING_REPORT)
	status=0; PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLOW_THREADS) STAGE_INPUT=$(TIMING_DB) REPORT=$(TIMING_REPORT) \
	  SYNTH_NETLIST=$(TIMING_NETLIST) CHANGE_RECORD=$(CHANGE_RECORD) $(LAYOUT) scripts/timing_report.tcl || status=$$?; \
	  [ $$status -eq 0 ] || [ $$status -eq 2 ]
	python3 scripts/check_timing_report.py $(TIMING_REPORT) signoff/pending $(if $(RELEASE),--release) \
	  $(if $(CHANGE_RECORD),--change)

# The report's limits on bad copies of the final database, each of which must fail
timing-report-faults: $(TIMING_DB)
	THREADS=$(FLOW_THREADS) bash tests/timing_report_bad/run.sh $(TIMING_DB) $(BACKEND_BUILD)/timing_bad

# Spare cells of a layout against the placement's record, and the same check on bad copies, each of which must
# fail while the unmodified database passes
SPARE_DB ?= $(FINAL_DB)
SPARE_RECORD ?= $(FLOW_BUILD)/reports/spares.tsv

.PHONY: check-spares check-spares-faults
check-spares: $(SPARE_DB)
	CHANGE_RECORD=$(CHANGE_RECORD) STAGE_INPUT=$(SPARE_DB) SPARE_RECORD=$(SPARE_RECORD) $(LAYOUT) scripts/check_spares.tcl

check-spares-faults: $(SPARE_DB)
	CHANGE_RECORD=$(CHANGE_RECORD) bash tests/spares_bad/run.sh $(SPARE_DB) $(SPARE_RECORD) $(BACKEND_BUILD)/spares_bad

# Hold slack and hold-buffer share by mode and corner, from the last timing report of the same database
HOLD_REPORT ?= $(dir $(TIMING_REPORT))hold_$(basename $(notdir $(TIMING_DB))).rst

.PHONY: hold-report
hold-report:
	python3 scripts/hold_report.py $(TIMING_REPORT) $(HOLD_REPORT)

# Whole sign-off, the project's own checks and the hand-off views, outside CI. Every part runs, and the target
# fails if any part failed.
SIGNOFF_PARTS := timing-report hold-report check-spares scan-shift reset-x equivalence handoff
SIGNOFF_LOGS ?= build/logs

signoff: gds
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	bash -o pipefail -c 'signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log' || status=1; \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $(SIGNOFF_PART_FLAGS) $$part 2>&1 | tee $(SIGNOFF_LOGS)/$$part.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "signoff: $$part failed"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every part passed"; else echo "signoff: a part failed"; fi; \
	exit $$status

# The same under the sign-off command's release bars, where no open item may stand
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release RELEASE=1

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Placement coloured by unit, for the specification's floorplan section
UNIT_PICTURE_DEF ?= $(PLACE_DEF)
UNIT_PICTURE ?= doc/images/placement_units.png
unit-picture: $(UNIT_PICTURE_DEF)
	mkdir -p $(dir $(UNIT_PICTURE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(UNIT_PICTURE_DEF) \
	  UNIT_IMAGE=$(UNIT_PICTURE) openroad -gui -exit scripts/unit_picture.tcl

# Layout picture for the README from the last layout: units, clock trunks, upper power straps and spare cells,
# and with CHANGE_RECORD set, the spares that the change takes
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE ?= doc/images/layout.png
picture: $(PICTURE_DEF)
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_IMAGE=$(PICTURE) \
	  CHANGE_RECORD=$(CHANGE_RECORD) LAYOUT_RESOLUTION=0.25 openroad -gui -exit scripts/layout_image.tcl

# Revision 0x02, a metal-only change on this release
include flow/rev02.mk
