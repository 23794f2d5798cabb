# LDPC decoder build and checks

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ldpc_decoder.toml
THREADS ?= 4
SIGNOFF_CORES ?= 4

export TMPDIR := /tmp

.PHONY: all ci ci-parallel model-test cases bench coverage mutants early floorplan-check clean

all: place

include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include flow/targets.mk
include flow/tree_report.mk
include flow/a1_function.mk
include flow/a1_masks.mk
include flow/a1_eco.mk
include flow/a1_views.mk

# Run what CI runs
# The sign-off runs, revision A1's bench and early checks among them, follow one another on SIGNOFF_CORES cores, beside the flow on THREADS cores and the reset
# simulation on one. Once the design is placed, its checks run together, each on CHECK_THREADS cores.
CHECK_THREADS ?= 1
ci: model-test
	$(MAKE) ci-parallel -j 6 --no-print-directory --output-sync=target

ci-parallel: ci-signoff ci-flow

.PHONY: ci-signoff ci-flow flow-checks reset-sim reset-sim-bad-input
ci-signoff:
	@date +'ci: %T bench, coverage and mutants start'
	@$(MAKE) --no-print-directory bench
	@$(MAKE) --no-print-directory coverage
	@$(MAKE) --no-print-directory mutants
	@date +'ci: %T bench, coverage and mutants done, revision A1 bench and early checks start'
	@$(MAKE) --no-print-directory a1-bench
	@$(MAKE) --no-print-directory a1-early
	@date +'ci: %T revision A1 done'

ci-flow:
	@date +'ci: %T flow through global placement and the spare cells starts'
	@$(MAKE) --no-print-directory spares reset-sim-bad-input
	@date +'ci: %T checks of the placed design start'
	@$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) flow-checks
	@date +'ci: %T checks of the placed design done'

flow-checks: early flow-ci flow-ci-bad-input floorplan-check scan-ci scan-ci-bad-input

# Test the reference model
model-test:
	$(PYTHON) -m pytest -q model/tests

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/generate_cases.py
	$(PYTHON) model/generate_message_cases.py
	$(PYTHON) model/generate_list_cases.py

# Run the bench on the RTL under sign-off
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Measure line and branch coverage of the benches under sign-off
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# Run the mutants under sign-off
mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# Judge constraints and taps on the globally placed database with its spare cells
early: $(BUILD)/3_1_spares.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_1_spares.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Four-state simulation of the synthesized netlist: no control output unknown after reset
reset-sim: $(BUILD)/1_synth.v
	tests/reset/run.sh $<

# The same simulation without a reset, which must fail
reset-sim-bad-input: $(BUILD)/1_synth.v reset-sim
	@echo "four_state: a run without a reset, which must fail"
	@if tests/reset/run.sh $< +no_reset > build/reset_sim_bad.log 2>&1; then \
	  echo "four_state: FAIL, unknown outputs went unnoticed"; exit 1; \
	else echo "four_state: the unknown outputs were detected as expected"; fi

# Full sign-off from a clean checkout
# The flow runs to GDS and the hand-off views of A0, then the ECO chain of revision A1. Then the sign-off command runs beside the project's own checks,
# which cover what it does not: the scan shift through every chain of the final netlist, the four-state
# reset simulation, the targets of the specification, the clock tree and the leakage by Vt class. Every
# step runs to its end (make -k), and the recipe fails if any of them failed.
OWN_CHECKS := scan-sim-final scan-check scan-check-bad-input reset-sim reset-sim-bad-input targets clock-report-final \
  tree-report-cts tree-report-grt tree-report-final tree-report-bad-input \
  spare-report-final spare-report-bad-input leakage-report views-check \
  views-check-bad-input
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-a0 signoff-a1 signoff-run a1-signoff-run signoff-record clock-report-final
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-a1 || status=1; \
	exit $$status

signoff-a0: $(BUILD)/6_final.gds views $(BUILD)/6_final.png
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-run $(OWN_CHECKS)

signoff-run: $(BUILD)/6_final.gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full $(SIGNOFF_FLAGS)

# Revision A1 from the A0 final database
# The ECO chain starts once the rebuilt A0 layout matches its record. Its own checks cover the masks, the
# refused patches, the spare cells after use, the chains, the reset and the hand-off views.
A1_OWN_CHECKS := a0-start-check-bad-input mask-report mask-report-bad-input a1-patch-bad-input a1-spare-report \
  a1-spare-report-bad-input a1-scan-sim-final a1-reset-sim a1-leakage-report a1-views-check
signoff-a1: a1-final a1-views a1-image
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target a1-signoff-run $(A1_OWN_CHECKS)

a1-signoff-run: $(A1_DIR)/6_final.gds
	$(SIGNOFF) run $(A1_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/a1_full $(SIGNOFF_FLAGS)

# Record the main figures of a full run in runs/signoff.csv
signoff-record: $(BUILD)/6_final.gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full --record

clock-report-final: $(BUILD)/reports/6_final_clock_slow.txt $(BUILD)/reports/6_final_clock_fast.txt

clean:
	rm -rf build/flow build/signoff
