# Clock tree and global routing

BACKEND_SCRIPTS := flow/corners.tcl flow/timing_setup.tcl flow/parasitics.tcl $(FUNC_SDC)

.PHONY: cts global-route

cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_slow.txt $(BUILD)/reports/4_cts_fast.txt
global-route: $(BUILD)/5_1_grt.odb

# Clock tree with setup and hold repair, on the stitched database
$(BUILD)/4_cts.odb: $(BUILD)/3_2_scan.odb flow/cts.tcl $(BACKEND_SCRIPTS) | $(BUILD)/logs $(BUILD)/reports
	@echo "flow: clock tree and repair, log in $(BUILD)/logs/4_cts.log"
	$(OPENROAD_RUN) $(FLOW_DIR)/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1
	@grep '^flow:' $(BUILD)/logs/4_cts.log

# Timing, skew and insertion delay of the tree, one corner a session
$(BUILD)/reports/4_cts_%.txt: $(BUILD)/4_cts.odb flow/clock_report.tcl $(BACKEND_SCRIPTS)
	@echo "flow: $* corner report of the tree, log in $(BUILD)/logs/4_cts_$*.log"
	CORNERS=$* $(OPENROAD_RUN) $(FLOW_DIR)/clock_report.tcl > $(BUILD)/logs/4_cts_$*.log 2>&1
	@cat $@

# Global routing with the congestion picture
# The picture needs the GUI library, which runs without a display on the offscreen platform.
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/route_global.tcl $(BACKEND_SCRIPTS)
	@echo "flow: global routing, log in $(BUILD)/logs/5_1_grt.log"
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(FLOW_DIR)/route_global.tcl > $(BUILD)/logs/5_1_grt.log 2>&1
	@grep -E '^flow:|^Total +[0-9]' $(BUILD)/logs/5_1_grt.log
