# GMP mapper

SHELL := /bin/bash
SIGNOFF_THREADS ?= 4

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk

.DEFAULT_GOAL := all
CONFIG := signoff/$(LEVEL).toml

# A dry run (make -n) still runs each line that calls make, so the recipes that redirect a sub-make's output to
# a log or record its status have a second form that only passes the dry run on
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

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

# Unit benches, UNIT_JOBS suites side by side, the longest first. Each suite builds with two threads and runs
# its benches one at a time. Its output goes to UNIT_LOGS and is printed once every suite has ended.
UNIT_SUITES := back rx front reg
UNIT_JOBS ?= 2
UNIT_LOGS ?= build/units

units:
	@mkdir -p $(UNIT_LOGS)
	@rm -f $(UNIT_LOGS)/*.status
	@printf '%s\n' $(UNIT_SUITES) | xargs -P $(UNIT_JOBS) -I {} bash -c 'echo "units: {} started at $$(date +%T)"; \
	  bash tests/units/{}/run.sh > $(UNIT_LOGS)/{}.log 2>&1; status=$$?; echo $$status > $(UNIT_LOGS)/{}.status; \
	  echo "units: {} ended at $$(date +%T) with status $$status"'
	@status=0; \
	for suite in $(UNIT_SUITES); do \
	  echo "units: $$suite"; cat $(UNIT_LOGS)/$$suite.log; \
	  [ "$$(cat $(UNIT_LOGS)/$$suite.status 2> /dev/null)" = 0 ] || { echo "units: $$suite FAILED"; status=1; }; \
	done; \
	exit $$status

# Protocol models, outside CI
model:
	bash models/run_models.sh

# Reference model self-test, and its planted faults
model-check:
	bash scripts/check_model.sh

# Constraints and taps on the placed layout
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_THREADS) --out $(LEVEL_BUILD)/signoff/early

# Outputs known after reset, on the final netlist
RESET_X_NETLIST ?= $(FINAL_NETLIST)
NETLIST_SIM_ENV = SIMULATE="$(SIMULATE)" SIMULATE_NETLIST_OPTIONS="$(SIMULATE_NETLIST_OPTIONS)" PLATFORM_DIR=$(PLATFORM_DIR)

RESET_X_BUILD ?= $(LEVEL_BUILD)/resetx

reset-x: $(RESET_X_NETLIST)
	$(NETLIST_SIM_ENV) python3 scripts/reset_x.py $(RESET_X_NETLIST) --build $(RESET_X_BUILD)

# The same check on planted faults, each of which must fail
reset-x-faults: $(RESET_X_NETLIST)
	for fault in cut-register held-reset; do \
	  ! $(NETLIST_SIM_ENV) python3 scripts/reset_x.py $(RESET_X_NETLIST) --build $(RESET_X_BUILD) --plant $$fault || exit 1; \
	done

# Scan shift through every chain of the final netlist, and the same check on planted faults
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_SHIFT_BUILD ?= $(LEVEL_BUILD)/scanshift

scan-shift: $(SCAN_NETLIST)
	$(NETLIST_SIM_ENV) python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --cell-models $(PLATFORM_DIR)/verilog/stdcell --build $(SCAN_SHIFT_BUILD)

scan-shift-faults: $(SCAN_NETLIST)
	$(NETLIST_SIM_ENV) SCAN_FAULT_BUILD=$(SCAN_SHIFT_BUILD)/faults bash tests/scan_shift_bad/run.sh $(SCAN_NETLIST) \
	  $(SCAN_CHAINS) $(PLATFORM_DIR)/verilog/stdcell

# Timing, hold buffers, clock trees and cell mix at every mode and corner, TT included; status 2 is a missed
# limit, which check_timing_report.py holds against the open items
TIMING_DB ?= $(FINAL_DB)
TIMING_REPORT ?= $(BACKEND_BUILD)/reports/timing_$(basename $(notdir $(TIMING_DB))).rpt

TIMING_NETLIST ?= $(SYNTH_NETLIST)

timing-report: $(TIMING_DB)
	rm -f $(TIMING_REPORT)
	status=0; FLOW_LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLOW_THREADS) STAGE_INPUT=$(TIMING_DB) \
	  REPORT=$(TIMING_REPORT) SYNTH_NETLIST=$(TIMING_NETLIST) $(LAYOUT) scripts/timing_report.tcl || status=$$?; \
	  [ $$status -eq 0 ] || [ $$status -eq 2 ]
	python3 scripts/check_timing_report.py $(TIMING_REPORT) tb/pending $(if $(RELEASE),--release)

# The report's limits on bad copies of the final database, each of which must fail
timing-report-faults: $(TIMING_DB)
	LEVEL=$(LEVEL) FLOW_LEVEL=$(LEVEL) THREADS=$(FLOW_THREADS) bash tests/timing_report_bad/run.sh $(TIMING_DB) \
	  $(BACKEND_BUILD)/timing_bad

# Spare cells of a layout against the placement's record, and the same check on bad copies, each of which must
# fail while the unmodified database passes
SPARE_DB ?= $(FINAL_DB)
SPARE_RECORD ?= $(FLOW_BUILD)/reports/spares.tsv

.PHONY: check-spares check-spares-faults
check-spares: $(SPARE_DB)
	FLOW_LEVEL=$(LEVEL) STAGE_INPUT=$(SPARE_DB) SPARE_RECORD=$(SPARE_RECORD) $(LAYOUT) scripts/check_spares.tcl

check-spares-faults: $(SPARE_DB)
	FLOW_LEVEL=$(LEVEL) bash tests/spares_bad/run.sh $(SPARE_DB) $(SPARE_RECORD) $(BACKEND_BUILD)/spares_bad

# Hold slack and hold-buffer share by mode and corner, from the last timing report of the same database
HOLD_REPORT ?= $(dir $(TIMING_REPORT))hold_$(basename $(notdir $(TIMING_DB))).rst

.PHONY: hold-report
hold-report:
	python3 scripts/hold_report.py $(TIMING_REPORT) $(HOLD_REPORT)

# Whole sign-off of one level, the project's own checks and the hand-off views, outside CI. The parts read only
# the final views and write their own reports, so they run beside the sign-off command, with their threads pinned
# so that the command's four jobs and the parts fit 15 cores. The hold report waits for the timing report that
# it reads. The target fails if the command or any part failed.
SIGNOFF_PARTS := timing-report hold-report check-spares scan-shift reset-x equivalence handoff power-breakdown power-faults memory-clock-rates
SIGNOFF_LOGS ?= $(LEVEL_BUILD)/logs
PART_THREADS ?= 2
SIGNOFF_PART_THREADS = FLOW_THREADS=$(PART_THREADS) EQUIVALENCE_THREADS=$(PART_THREADS) HANDOFF_THREADS=$(PART_THREADS)

# A make that runs beside others takes the stages' input hashes as they stand (make -o), so that no two makes
# rewrite them at once. The stages' outputs are still compared by date, and none is rebuilt while it exists.
LAYOUT_HASHES = $(SYNTH_HASH) $(foreach stage,floorplan pdn scan place,$(FLOW_BUILD)/hash/$(stage).sha256) \
  $(foreach stage,cts route eco final gds,$(BACKEND_BUILD)/hash/$(stage).sha256)
AS_BUILT = $(foreach file,$(LAYOUT_HASHES),-o $(file))

.PHONY: signoff-command $(addprefix signoff-part-,$(SIGNOFF_PARTS))

signoff: gds
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status
	@$(MAKE) --no-print-directory -j LEVEL=$(LEVEL) signoff-command $(addprefix signoff-part-,$(SIGNOFF_PARTS))
	@status=0; \
	[ "$$(cat $(SIGNOFF_LOGS)/signoff.status 2> /dev/null)" = 0 ] || { echo "signoff: the command failed"; status=1; }; \
	for part in $(SIGNOFF_PARTS); do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$part.status 2> /dev/null)" = 0 ] || { echo "signoff: $$part failed"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every part passed"; else echo "signoff: a part failed"; fi; \
	exit $$status

# Each run records its exit status beside its log, and exits 0 so that the others go on
signoff-command:
	@bash -o pipefail -c 'signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log'; \
	echo $$? > $(SIGNOFF_LOGS)/signoff.status

signoff-part-hold-report: signoff-part-timing-report
signoff-part-power-breakdown signoff-part-power-faults signoff-part-memory-clock-rates: signoff-command

$(addprefix signoff-part-,$(SIGNOFF_PARTS)): signoff-part-%:
ifdef DRY_RUN
	@$(MAKE) --no-print-directory -j1 $(AS_BUILT) LEVEL=$(LEVEL) $(SIGNOFF_PART_THREADS) $*
else
	@echo "signoff: $* started, log in $(SIGNOFF_LOGS)/$*.log"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $(AS_BUILT) LEVEL=$(LEVEL) $(SIGNOFF_PART_THREADS) $* > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	status=$$?; echo $$status > $(SIGNOFF_LOGS)/$*.status; \
	echo "signoff: $* $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"
endif

# Power by group and by unit from the power check of the last whole sign-off run of the level, and the same on
# bad copies of its files, each of which must fail
POWER_CHECK ?= build/signoff/$(LEVEL)

.PHONY: power-breakdown power-faults memory-clock-rates
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_CHECK) $(CONFIG)

power-faults:
	bash tests/power_bad/run.sh $(POWER_CHECK) $(CONFIG) $(LEVEL_BUILD)/signoff/power_bad

# Clock rates at the deskew memories' gates in the power check's workload, and the power that each gate saves
memory-clock-rates:
	python3 scripts/memory_clock_rates.py $(POWER_CHECK)

# Every level's sign-off configuration, read without running a check
LEVELS := gmp_mapper gmp_mapper_ns

.PHONY: validate
validate:
	$(foreach level,$(LEVELS),signoff validate signoff/$(level).toml &&) true

# Both levels signed off under the sign-off command's release bars, where no open item may stand. Synthesis runs
# once first. The two levels then run side by side, each with its layout, its command and its parts, and each
# make takes the synthesis hash as it stands. Two commands of three jobs and their parts at one thread each keep
# within 15 cores and the memory, since one command of four jobs alone takes about 17 GB. Each level's output
# goes to release.log in its own logs folder, and the target fails if either level failed.
RELEASE_SIGNOFF_THREADS ?= 3
RELEASE_PART_THREADS ?= 1
RELEASE_FLAGS = --no-print-directory -o $(SYNTH_HASH) SIGNOFF_FLAGS=--release RELEASE=1 \
  SIGNOFF_THREADS=$(RELEASE_SIGNOFF_THREADS) PART_THREADS=$(RELEASE_PART_THREADS)
release_log = $(call level_build,$(1))/logs/release

release: synth
ifdef DRY_RUN
	@$(foreach level,$(LEVELS),$(MAKE) $(RELEASE_FLAGS) LEVEL=$(level) signoff;)
else
	@$(foreach level,$(LEVELS),mkdir -p $(dir $(call release_log,$(level))); \
	  rm -f $(call release_log,$(level)).status; \
	  echo "release: $(level) started at $$(date +%T), log in $(call release_log,$(level)).log"; \
	  { $(MAKE) $(RELEASE_FLAGS) LEVEL=$(level) signoff > $(call release_log,$(level)).log 2>&1; \
	    echo $$? > $(call release_log,$(level)).status; } &) \
	wait
	@status=0; \
	$(foreach level,$(LEVELS),grep -h "^SIGNOFF \|^signoff: " $(call release_log,$(level)).log | sed 's/^/$(level): /'; \
	  if [ "$$(cat $(call release_log,$(level)).status 2> /dev/null)" = 0 ]; then echo "release: $(level) passed"; \
	  else echo "release: $(level) FAILED, see $(call release_log,$(level)).log"; status=1; fi;) \
	exit $$status
endif

# Layer-by-layer XOR of the level's GDS against another, such as an earlier release's, whose header carries
# the date it was written
GDS_REFERENCE ?=
.PHONY: gds-xor
gds-xor: $(FINAL_GDS)
	@[ -n "$(GDS_REFERENCE)" ] || { echo "gds-xor: set GDS_REFERENCE to the GDS to compare with"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/gds_xor.py $(FINAL_GDS) $(GDS_REFERENCE)

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Placement coloured by unit, for the specification's floorplan section; a derivative's pictures carry its name
PICTURE_SUFFIX := $(if $(filter gmp_mapper,$(LEVEL)),,_$(LEVEL))
UNIT_PICTURE_DEF ?= $(PLACE_DEF)
UNIT_PICTURE ?= doc/images/placement_units$(PICTURE_SUFFIX).png
unit-picture: $(UNIT_PICTURE_DEF)
	mkdir -p $(dir $(UNIT_PICTURE))
	FLOW_LEVEL=$(LEVEL) QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(UNIT_PICTURE_DEF) \
	  UNIT_IMAGE=$(UNIT_PICTURE) openroad -gui -exit scripts/unit_picture.tcl

# Layout picture for the README from the last layout: units, clock trunks, upper power straps and spare cells
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE ?= doc/images/layout$(PICTURE_SUFFIX).png
picture: $(PICTURE_DEF)
	mkdir -p $(dir $(PICTURE))
	FLOW_LEVEL=$(LEVEL) QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PICTURE_DEF) \
	  LAYOUT_IMAGE=$(PICTURE) LAYOUT_RESOLUTION=0.25 openroad -gui -exit scripts/layout_image.tcl
