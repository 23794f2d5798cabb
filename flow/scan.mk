# Scan stitching and shift simulation

SCAN_SIM = $(PYTHON) tests/scan/run_scan_sim.py $(BUILD)/3_2_scan.v $(BUILD)/reports/3_2_scan_chains.txt

.PHONY: scan scan-sim scan-sim-cut scan-sim-final scan-ci scan-ci-bad-input

scan: $(BUILD)/3_2_scan.odb

# Stitch the chains by placement
STAGE_INPUTS_scan := flow/scan_stitch.tcl flow/platform.tcl
$(BUILD)/3_2_scan.odb: $(BUILD)/3_place.odb $(call STAGE_STAMP,scan) | $(BUILD)/logs $(BUILD)/reports
	@echo "flow: scan stitching, log in $(BUILD)/logs/3_2_scan.log"
	@$(OPENROAD_RUN) flow/scan_stitch.tcl > $(BUILD)/logs/3_2_scan.log 2>&1 \
	  || { grep -E '^(flow|Error)' $(BUILD)/logs/3_2_scan.log; exit 1; }
	@grep '^flow:' $(BUILD)/logs/3_2_scan.log

# Shift through every chain of the stitched netlist
scan-sim: scan-sim-cut
	@echo "scan: shift simulation of the stitched netlist, files in $(BUILD)/scan_sim"
	$(SCAN_SIM) $(BUILD)/scan_sim

# The same simulation with one link cut, which must find exactly one broken chain
scan-sim-cut: $(BUILD)/3_2_scan.odb tests/scan/run_scan_sim.py tests/scan/scan_shift_tb.sv
	@echo "scan: shift simulation with one chain link cut, files in $(BUILD)/scan_sim_cut"
	$(SCAN_SIM) $(BUILD)/scan_sim_cut --cut 5000

# Shift through every chain of the final netlist, with its hold buffers and resized cells
scan-sim-final: $(BUILD)/6_final.odb scan-sim-cut
	@echo "scan: shift simulation of the final netlist, files in $(BUILD)/scan_sim_final"
	$(PYTHON) tests/scan/run_scan_sim.py $(BUILD)/6_final.v $(BUILD)/reports/3_2_scan_chains.txt $(BUILD)/scan_sim_final

# Stitch a copy of the globally placed design for the chain check in CI
# The stitching script runs unchanged in a folder of its own, on a link named like its usual input.
SCAN_TRIAL = $(BUILD)/scan_trial
$(SCAN_TRIAL)/3_2_scan.odb: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl flow/platform.tcl | $(BUILD)/logs
	@mkdir -p $(SCAN_TRIAL)/reports
	@ln -sf $(abspath $<) $(SCAN_TRIAL)/3_place.odb
	@echo "scan: trial stitching of the globally placed design, log in $(BUILD)/logs/scan_trial.log"
	@BUILD=$(SCAN_TRIAL) $(OPENROAD_RUN) flow/scan_stitch.tcl > $(BUILD)/logs/scan_trial.log 2>&1 \
	  || { grep -E '^(flow|Error)' $(BUILD)/logs/scan_trial.log; exit 1; }

# Check the scan flops and the eight chains of the trial stitching
scan-ci: $(SCAN_TRIAL)/3_2_scan.odb flow/ci_checks.tcl
	@echo "flow: scan checks on the trial stitching, log in $(BUILD)/logs/ci_checks_scan.log"
	@CHECK_MODE=scan DESIGN_DB=$< $(OPENROAD_RUN) flow/ci_checks.tcl > $(BUILD)/logs/ci_checks_scan.log 2>&1 \
	  || { grep -E '^(flow|Error)' $(BUILD)/logs/ci_checks_scan.log | head -40; exit 1; }
	@grep '^flow:' $(BUILD)/logs/ci_checks_scan.log

# The same check on a copy with a plain flop, a scan enable tied low and one flop moved between chains
# Each expected failure must be named, so a crash, which names none, fails this target.
SCAN_FAULTS := "plain flops" "SE off scan_en" "7 complete scan chains" "differ by more than one flop" "B off scan_en" "not by a buffer after its port gate"
scan-ci-bad-input: $(SCAN_TRIAL)/3_2_scan.odb flow/ci_checks.tcl tests/flow/scan_faults.tcl
	@echo "flow: scan checks with tests/flow/scan_faults.tcl, which must fail"
	@DESIGN_DB=$< FAULT_DB=$(SCAN_TRIAL)/3_2_scan_faults.odb $(OPENROAD_RUN) tests/flow/scan_faults.tcl \
	  > $(BUILD)/logs/scan_faults.log 2>&1 || { cat $(BUILD)/logs/scan_faults.log; exit 1; }
	@grep '^scan faults:' $(BUILD)/logs/scan_faults.log
	@status=0; CHECK_MODE=scan DESIGN_DB=$(SCAN_TRIAL)/3_2_scan_faults.odb $(OPENROAD_RUN) flow/ci_checks.tcl \
	  > $(BUILD)/logs/ci_checks_scan_bad.log 2>&1 || status=$$?; \
	grep '^flow: FAIL' $(BUILD)/logs/ci_checks_scan_bad.log; \
	if [ $$status -eq 0 ]; then echo "flow: FAIL, the scan faults passed the check"; exit 1; fi; \
	for fault in $(SCAN_FAULTS); do \
	  if ! grep -q "^flow: FAIL, .*$$fault" $(BUILD)/logs/ci_checks_scan_bad.log; then \
	    echo "flow: FAIL, no failure names \"$$fault\""; exit 1; fi; \
	done; \
	echo "flow: the scan faults were detected as expected"
