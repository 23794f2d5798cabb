# Scan stitching and shift simulation

# The tree stage restitches the chains through its clock tree (flow/scan_restitch.tcl) and writes their report
# beside its netlist; the shift simulations and the scan check read those.
SCAN_CHAINS = $(BUILD)/reports/4_cts_scan_chains.txt
SCAN_SIM = $(PYTHON) tests/scan/run_scan_sim.py $(BUILD)/4_cts.v $(SCAN_CHAINS)

.PHONY: scan scan-sim scan-sim-cut scan-sim-final scan-check scan-check-bad-input scan-ci scan-ci-bad-input

scan: $(BUILD)/3_2_scan.odb

# Stitch the trial chains by placement
# These chains carry the design through the tree stage, which stitches them again through its tree.
STAGE_INPUTS_scan := flow/scan_stitch.tcl flow/scan_ports.tcl flow/platform.tcl
$(BUILD)/3_2_scan.odb: $(BUILD)/3_place.odb $(call STAGE_STAMP,scan) | $(BUILD)/logs $(BUILD)/reports
	@echo "flow: scan stitching, log in $(BUILD)/logs/3_2_scan.log"
	@$(OPENROAD_RUN) flow/scan_stitch.tcl > $(BUILD)/logs/3_2_scan.log 2>&1 \
	  || { grep -E '^(flow|Error)' $(BUILD)/logs/3_2_scan.log; exit 1; }
	@grep '^flow:' $(BUILD)/logs/3_2_scan.log

# Shift through every chain of the tree stage's netlist
scan-sim: scan-sim-cut
	@echo "scan: shift simulation of the tree stage's netlist, files in $(BUILD)/scan_sim"
	$(SCAN_SIM) $(BUILD)/scan_sim

# The same simulation with one link cut, which must find exactly one broken chain
scan-sim-cut: $(BUILD)/4_cts.odb tests/scan/run_scan_sim.py tests/scan/scan_shift_tb.sv
	@echo "scan: shift simulation of the tree stage's netlist with one chain link cut, files in $(BUILD)/scan_sim_cut"
	$(SCAN_SIM) $(BUILD)/scan_sim_cut --cut 5000

# Shift through every chain of the final netlist, with its hold buffers and resized cells
scan-sim-final: $(BUILD)/6_final.odb scan-sim-cut
	@echo "scan: shift simulation of the final netlist, files in $(BUILD)/scan_sim_final"
	$(PYTHON) tests/scan/run_scan_sim.py $(BUILD)/6_final.v $(SCAN_CHAINS) $(BUILD)/scan_sim_final

# Run the scan checks on a database
# The arguments are the database and the log's name.
define scan_check
@CHECK_MODE=scan DESIGN_DB=$(1) $(OPENROAD_RUN) flow/ci_checks.tcl > $(BUILD)/logs/$(2).log 2>&1 \
  || { grep -E '^(flow|Error)' $(BUILD)/logs/$(2).log | head -40; exit 1; }
@grep '^flow:' $(BUILD)/logs/$(2).log
endef

# Run the scan checks on a faulty copy of a database
# The arguments are the database, the copy and the logs' prefix. Each expected failure must be named, so a
# crash, which names none, fails.
SCAN_FAULTS := "plain flops" "SE off scan_en" "7 complete scan chains" "differ by more than one flop" "B off scan_en" \
  "not by a buffer after its port gate" "first stage is not immediately before its second stage" \
  "second stage is not last in chain" "second stage feeds the scan input of"
define scan_fault_check
@DESIGN_DB=$(1) FAULT_DB=$(2) $(OPENROAD_RUN) tests/flow/scan_faults.tcl > $(BUILD)/logs/$(3)_faults.log 2>&1 \
  || { cat $(BUILD)/logs/$(3)_faults.log; exit 1; }
@grep '^scan faults:' $(BUILD)/logs/$(3)_faults.log
@status=0; CHECK_MODE=scan DESIGN_DB=$(2) $(OPENROAD_RUN) flow/ci_checks.tcl > $(BUILD)/logs/$(3)_bad.log 2>&1 \
  || status=$$?; \
grep '^flow: FAIL' $(BUILD)/logs/$(3)_bad.log; \
if [ $$status -eq 0 ]; then echo "flow: FAIL, the scan faults passed the check"; exit 1; fi; \
for fault in $(SCAN_FAULTS); do \
  if ! grep -q "^flow: FAIL, .*$$fault" $(BUILD)/logs/$(3)_bad.log; then \
    echo "flow: FAIL, no failure names \"$$fault\""; exit 1; fi; \
done; \
echo "flow: the scan faults were detected as expected"
endef

# Check the tree stage's chains
scan-check: $(BUILD)/4_cts.odb flow/ci_checks.tcl | $(BUILD)/logs
	@echo "flow: scan checks on the tree stage's chains, log in $(BUILD)/logs/scan_check.log"
	$(call scan_check,$<,scan_check)

# The same check on a copy with a plain flop, a scan enable tied low, one flop moved between chains, a port
# gate held open, a scan_out buffer removed and the synchronizer's stages swapped
scan-check-bad-input: $(BUILD)/4_cts.odb flow/ci_checks.tcl tests/flow/scan_faults.tcl | $(BUILD)/logs
	@echo "flow: scan checks on a faulty copy of the tree stage's chains, which must fail"
	$(call scan_fault_check,$<,$(BUILD)/4_cts_scan_faults.odb,scan_check)

# Stitch a copy of the globally placed design with its spare cells for the chain check in CI
# CI has no clock tree, so its scan check runs on this trial stitching as a stand-in for the tree stage's
# chains. The stitching script runs unchanged in a folder of its own, on a link named like its usual input.
SCAN_TRIAL = $(BUILD)/scan_trial
$(SCAN_TRIAL)/3_2_scan.odb: $(BUILD)/3_1_spares.odb flow/scan_stitch.tcl flow/scan_ports.tcl flow/platform.tcl \
    | $(BUILD)/logs
	@mkdir -p $(SCAN_TRIAL)/reports
	@ln -sf $(abspath $<) $(SCAN_TRIAL)/3_place.odb
	@echo "scan: trial stitching of the globally placed design, log in $(BUILD)/logs/scan_trial.log"
	@BUILD=$(SCAN_TRIAL) $(OPENROAD_RUN) flow/scan_stitch.tcl > $(BUILD)/logs/scan_trial.log 2>&1 \
	  || { grep -E '^(flow|Error)' $(BUILD)/logs/scan_trial.log; exit 1; }

# Check the scan flops and the eight chains of the trial stitching
scan-ci: $(SCAN_TRIAL)/3_2_scan.odb flow/ci_checks.tcl
	@echo "flow: scan checks on the trial stitching as a stand-in for the tree stage's chains"
	@echo "flow: log in $(BUILD)/logs/ci_checks_scan.log"
	$(call scan_check,$<,ci_checks_scan)

# The same faults on a copy of the trial stitching
scan-ci-bad-input: $(SCAN_TRIAL)/3_2_scan.odb flow/ci_checks.tcl tests/flow/scan_faults.tcl
	@echo "flow: scan checks on a faulty copy of the trial stitching as a stand-in for the tree stage's chains"
	@echo "flow: the faulty copy must fail, logs in $(BUILD)/logs/ci_checks_scan_*.log"
	$(call scan_fault_check,$<,$(SCAN_TRIAL)/3_2_scan_faults.odb,ci_checks_scan)
