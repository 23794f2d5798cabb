# Scan stitching and shift simulation

SCAN_SIM = $(PYTHON) tests/scan/run_scan_sim.py $(BUILD)/3_2_scan.v $(BUILD)/reports/3_2_scan_chains.txt

.PHONY: scan scan-sim scan-sim-cut scan-sim-final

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
