# Implementation flow through placement

BUILD ?= build/flow
THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

# Design inputs
FLOW_RTL ?= rtl/ldpc_pkg.sv $(sort $(filter-out rtl/ldpc_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/ldpc_decoder_func.sdc
SHIFT_SDC ?= constraints/ldpc_decoder_shift.sdc

# Floorplan and placement settings
CLOCK_PERIOD_PS ?= 889
PLACE_DENSITY ?= 0.60

export BUILD THREADS FLOW_RTL FUNC_SDC SHIFT_SDC CLOCK_PERIOD_PS PLACE_DENSITY
export FLOW_DIR := flow

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach flavour,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_64x256,$(ASAP7_LEF)/$(macro).lef)
OPENROAD_RUN = $(OPENROAD) -no_init -threads $(THREADS) -exit
SESSION_SCRIPTS := flow/platform.tcl flow/timing_setup.tcl flow/parasitics.tcl $(FUNC_SDC)

.PHONY: synth floorplan pdn global-place spares place flow-ci flow-ci-bad-input flow-image floorplan-check

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
global-place: $(BUILD)/3_1_global_place.odb
spares: $(BUILD)/3_1_spares.odb
place: $(BUILD)/3_place.odb

$(BUILD)/logs $(BUILD)/reports $(BUILD)/stamps:
	mkdir -p $@

# Record the content of a stage's inputs
# Each stage depends on a stamp that is rewritten only when the content of its committed inputs changes,
# so that a fresh checkout with new file dates reruns only what it changes. Outputs of earlier stages
# stay ordinary prerequisites.
STAGE_STAMP = $(BUILD)/stamps/$(1).sha
.PHONY: FORCE
FORCE:
$(BUILD)/stamps/%.sha: FORCE | $(BUILD)/stamps
	@sha256sum $(sort $(STAGE_INPUTS_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

# Synthesis
STAGE_INPUTS_synth := $(FLOW_RTL) flow/synth.tcl flow/clock_gate_icg.v flow/cell_report.py
$(BUILD)/1_synth.v: $(call STAGE_STAMP,synth) | $(BUILD)/logs $(BUILD)/reports
	@echo "flow: synthesis of $(words $(FLOW_RTL)) files, log in $(BUILD)/logs/1_synth.log"
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1
	$(PYTHON) flow/cell_report.py $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --json $(BUILD)/reports/1_synth_cells.json \
	  > $(BUILD)/reports/1_synth_cells.txt
	@cat $(BUILD)/reports/1_synth_cells.txt

# Floorplan, scan swap, macros, taps and pins
STAGE_INPUTS_floorplan := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl $(SESSION_SCRIPTS)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(call STAGE_STAMP,floorplan)
	@echo "flow: floorplan, log in $(BUILD)/logs/2_1_floorplan.log"
	$(OPENROAD_RUN) flow/floorplan.tcl > $(BUILD)/logs/2_1_floorplan.log 2>&1

# Power grid
STAGE_INPUTS_pdn := flow/pdn.tcl $(SESSION_SCRIPTS)
$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb $(call STAGE_STAMP,pdn)
	@echo "flow: power grid, log in $(BUILD)/logs/2_2_pdn.log"
	$(OPENROAD_RUN) flow/pdn.tcl > $(BUILD)/logs/2_2_pdn.log 2>&1

# Global placement
STAGE_INPUTS_global_place := flow/place_global.tcl flow/pins.tcl $(SESSION_SCRIPTS)
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_2_pdn.odb $(call STAGE_STAMP,global_place)
	@echo "flow: global placement, log in $(BUILD)/logs/3_1_global_place.log"
	$(OPENROAD_RUN) flow/place_global.tcl > $(BUILD)/logs/3_1_global_place.log 2>&1

# Spare cells for metal-only changes, placed by cluster after global placement
STAGE_INPUTS_spares := flow/spares.tcl flow/spare_table.tsv flow/platform.tcl
$(BUILD)/3_1_spares.odb: $(BUILD)/3_1_global_place.odb $(call STAGE_STAMP,spares)
	@echo "flow: spare cells, log in $(BUILD)/logs/3_1_spares.log"
	@$(OPENROAD_RUN) flow/spares.tcl > $(BUILD)/logs/3_1_spares.log 2>&1 \
	  || { grep -E '^(flow|Error)' $(BUILD)/logs/3_1_spares.log; exit 1; }
	@grep '^flow:' $(BUILD)/logs/3_1_spares.log

# Detailed placement with repair
STAGE_INPUTS_place := flow/place.tcl $(SESSION_SCRIPTS)
$(BUILD)/3_place.odb: $(BUILD)/3_1_spares.odb $(call STAGE_STAMP,place)
	@echo "flow: detailed placement and repair, log in $(BUILD)/logs/3_place.log"
	$(OPENROAD_RUN) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1
	@grep '^flow:' $(BUILD)/logs/3_place.log

# Layout pictures of the placed and the final design
flow-image: $(BUILD)/3_place.png
$(BUILD)/%.png: $(BUILD)/%.odb flow/image.tcl
	@echo "flow: layout picture $@"
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads 1 -exit flow/image.tcl > $(BUILD)/logs/$*_image.log 2>&1

# Design report for the floorplan check
$(BUILD)/reports/3_1_spares_design.json: $(BUILD)/3_1_spares.odb flow/design_report.tcl
	DESIGN_DB=$< DESIGN_REPORT=$@ $(OPENROAD_RUN) flow/design_report.tcl > $(BUILD)/logs/design_report.log 2>&1

# Checks through global placement and the spare cells
# The session logs must hold no STA warning: a constraint that matches nothing is one.
flow-ci: $(BUILD)/3_1_spares.odb flow/ci_checks.tcl $(SESSION_SCRIPTS) $(SHIFT_SDC)
	@for mode in func shift; do \
	  echo "flow: $$mode checks on the globally placed design, log in $(BUILD)/logs/ci_checks_$$mode.log"; \
	  CHECK_MODE=$$mode DESIGN_DB=$< $(OPENROAD_RUN) flow/ci_checks.tcl > $(BUILD)/logs/ci_checks_$$mode.log 2>&1 \
	    || { grep -E '^(flow|Error|unconnected)|^  ' $(BUILD)/logs/ci_checks_$$mode.log | head -40; exit 1; }; \
	  if grep -E '\[WARNING (STA|ODB|ORD)-' $(BUILD)/logs/ci_checks_$$mode.log; then \
	    echo "flow: FAIL, warnings while reading the $$mode design and constraints"; exit 1; fi; \
	  grep '^flow:' $(BUILD)/logs/ci_checks_$$mode.log; \
	done

# The same checks on constraints that name a missing port, which must fail
flow-ci-bad-input: $(BUILD)/3_1_spares.odb flow/ci_checks.tcl tests/flow/unmatched_constraint.sdc
	@echo "flow: func checks with tests/flow/unmatched_constraint.sdc, which must fail"
	@CHECK_MODE=func FUNC_SDC=tests/flow/unmatched_constraint.sdc DESIGN_DB=$< \
	  $(OPENROAD_RUN) flow/ci_checks.tcl > $(BUILD)/logs/ci_checks_bad.log 2>&1 || true
	@if grep -E '\[WARNING (STA|ODB|ORD)-' $(BUILD)/logs/ci_checks_bad.log; then \
	  echo "flow: the unmatched constraint was detected as expected"; \
	else echo "flow: FAIL, the unmatched constraint went unnoticed"; exit 1; fi

# Spare report of a database
# flow/spare_report.tcl dumps the spares and every other placed cell, and scripts/check_spares.py checks them
# against the spare table: cells, counts by region, coverage, ties and chains (see its header).
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --table flow/spare_table.tsv
define spare_dump
@mkdir -p $(dir $(2)) $(BUILD)/logs
@DESIGN_DB=$(1) SPARE_DUMP=$(2).json SPARE_CELLS=$(2)_cells.tsv $(OPENROAD_RUN) flow/spare_report.tcl \
  > $(BUILD)/logs/$(notdir $(2)).log 2>&1 || { tail -20 $(BUILD)/logs/$(notdir $(2)).log; exit 1; }
endef
.PHONY: spare-report-placed spare-report-placed-bad-input spare-report-final spare-report-bad-input
spare-report-placed: $(BUILD)/3_1_spares.odb flow/spare_report.tcl scripts/check_spares.py flow/spare_table.tsv
	@echo "spares: report of the placed database, dump in $(BUILD)/reports/3_1_spares_dump.json"
	$(call spare_dump,$<,$(BUILD)/reports/3_1_spares_dump)
	@status=0; $(SPARE_CHECK) $(BUILD)/reports/3_1_spares_dump.json $(BUILD)/reports/3_1_spares_dump_cells.tsv \
	  --stage placed --json $(BUILD)/reports/3_1_spares.json > $(BUILD)/reports/3_1_spares.txt 2>&1 || status=$$?; \
	cat $(BUILD)/reports/3_1_spares.txt; exit $$status
spare-report-final: $(BUILD)/6_final.odb flow/spare_report.tcl scripts/check_spares.py flow/spare_table.tsv
	@echo "spares: report of the final database, dump in $(BUILD)/reports/6_final_spares_dump.json"
	$(call spare_dump,$<,$(BUILD)/reports/6_final_spares_dump)
	@status=0; $(SPARE_CHECK) $(BUILD)/reports/6_final_spares_dump.json $(BUILD)/reports/6_final_spares_dump_cells.tsv \
	  --stage final --json $(BUILD)/reports/6_final_spares.json > $(BUILD)/reports/6_final_spares.txt 2>&1 || status=$$?; \
	cat $(BUILD)/reports/6_final_spares.txt; exit $$status

# The same report on a copy without the east region's spares and with one spare flop swapped to RVT
# It must fail on both, by name; a failure for another reason fails this target.
define spare_bad_check
@mkdir -p $(BUILD)/spares_bad
@echo "spares: report of a copy of $(1) without the east region's spares and with one flop swapped, which must fail"
@DESIGN_DB=$(1) FAULT_DB=$(BUILD)/spares_bad/$(2).odb $(OPENROAD_RUN) tests/flow/break_spares.tcl \
  > $(BUILD)/logs/$(2)_spares_bad.log 2>&1 || { tail -20 $(BUILD)/logs/$(2)_spares_bad.log; exit 1; }
@grep '^spare faults:' $(BUILD)/logs/$(2)_spares_bad.log
$(call spare_dump,$(BUILD)/spares_bad/$(2).odb,$(BUILD)/spares_bad/$(2)_dump)
@status=0; $(SPARE_CHECK) $(BUILD)/spares_bad/$(2)_dump.json $(BUILD)/spares_bad/$(2)_dump_cells.tsv --stage $(3) \
  > $(BUILD)/spares_bad/$(2).txt 2>&1 || status=$$?; grep 'FAIL' $(BUILD)/spares_bad/$(2).txt; \
if [ $$status -ne 1 ] || ! grep -q '^spares: FAIL region east: 0 gates' $(BUILD)/spares_bad/$(2).txt \
  || ! grep -q '^spares: FAIL every spare cell is the spare table.s cell (1 differ' $(BUILD)/spares_bad/$(2).txt; then \
  echo "spares: FAIL, the faulty copy was not rejected for its faults (status $$status)"; exit 1; fi
@echo "spares: the faulty copy was rejected for its missing region and its swapped flop"
endef
spare-report-placed-bad-input: $(BUILD)/3_1_spares.odb tests/flow/break_spares.tcl flow/spare_report.tcl scripts/check_spares.py
	$(call spare_bad_check,$<,3_1_spares,placed)
spare-report-bad-input: $(BUILD)/6_final.odb tests/flow/break_spares.tcl flow/spare_report.tcl scripts/check_spares.py
	$(call spare_bad_check,$<,6_final,final)

# Floorplan and scan targets, first on a bad input that must fail
# The spares are counted by region, with a copy that lacks one region's, on the same placed database.
floorplan-check: $(BUILD)/reports/3_1_spares_design.json scripts/check_floorplan.py spare-report-placed \
  spare-report-placed-bad-input
	@echo "flow: floorplan check on tests/flow/bad_floorplan.json, which must fail"
	@if $(PYTHON) scripts/check_floorplan.py tests/flow/bad_floorplan.json; then \
	  echo "flow: FAIL, the bad floorplan passed the check"; exit 1; \
	else echo "flow: the bad floorplan was rejected as expected"; fi
	$(PYTHON) scripts/check_floorplan.py $<
