# Clock tree and global routing

BACKEND_SCRIPTS := flow/corners.tcl flow/timing_setup.tcl flow/parasitics.tcl $(FUNC_SDC)

.PHONY: cts global-route

cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_clock_slow.txt $(BUILD)/reports/4_cts_clock_fast.txt
global-route: $(BUILD)/5_1_grt.odb

# Clock tree and the chains stitched through it, on the trial stitching's database
STAGE_INPUTS_cts := flow/cts.tcl flow/scan_enable_tree.tcl flow/slice_branches.tcl flow/tree_balance.tcl \
  flow/scan_restitch.tcl flow/scan_ports.tcl $(BACKEND_SCRIPTS)
$(BUILD)/4_cts_tree.odb: $(BUILD)/3_2_scan.odb $(call STAGE_STAMP,cts) | $(BUILD)/logs $(BUILD)/reports
	@echo "flow: clock tree, log in $(BUILD)/logs/4_cts_tree.log"
	$(OPENROAD_RUN) $(FLOW_DIR)/cts.tcl > $(BUILD)/logs/4_cts_tree.log 2>&1
	@grep '^flow:' $(BUILD)/logs/4_cts_tree.log | grep -v -E 'round [0-9]+, tap|loads beyond'
$(BUILD)/reports/4_cts_scan_chains.txt: $(BUILD)/4_cts_tree.odb

# Setup and hold repair on the tree
STAGE_INPUTS_cts_repair := flow/cts_repair.tcl flow/clock_slew.tcl $(BACKEND_SCRIPTS)
$(BUILD)/4_cts.odb: $(BUILD)/4_cts_tree.odb $(call STAGE_STAMP,cts_repair) | $(BUILD)/logs $(BUILD)/reports
	@echo "flow: clock tree repair, log in $(BUILD)/logs/4_cts.log"
	$(OPENROAD_RUN) $(FLOW_DIR)/cts_repair.tcl > $(BUILD)/logs/4_cts.log 2>&1
	@grep '^flow:' $(BUILD)/logs/4_cts.log
$(BUILD)/4_cts.v: $(BUILD)/4_cts.odb

# Timing, skew and insertion delay of the tree, one corner a session
$(BUILD)/reports/4_cts_clock_%.txt: $(BUILD)/4_cts.odb flow/clock_report.tcl $(BACKEND_SCRIPTS)
	@echo "flow: $* corner report of the tree, log in $(BUILD)/logs/4_cts_clock_$*.log"
	CLOCK_STAGE=4_cts CORNERS=$* $(OPENROAD_RUN) $(FLOW_DIR)/clock_report.tcl > $(BUILD)/logs/4_cts_clock_$*.log 2>&1
	@cat $@
$(BUILD)/reports/6_final_clock_%.txt: $(BUILD)/6_final.odb flow/clock_report.tcl $(BACKEND_SCRIPTS)
	@echo "flow: $* corner report of the final tree, log in $(BUILD)/logs/6_final_clock_$*.log"
	CLOCK_STAGE=6_final CORNERS=$* $(OPENROAD_RUN) $(FLOW_DIR)/clock_report.tcl > $(BUILD)/logs/6_final_clock_$*.log 2>&1
	@cat $@

# Global routing with the congestion picture
# The picture needs the GUI library, which runs without a display on the offscreen platform.
STAGE_INPUTS_global_route := flow/route_global.tcl $(BACKEND_SCRIPTS)
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(call STAGE_STAMP,global_route)
	@echo "flow: global routing, log in $(BUILD)/logs/5_1_grt.log"
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(FLOW_DIR)/route_global.tcl > $(BUILD)/logs/5_1_grt.log 2>&1
	@grep -E '^flow:|^Total +[0-9]' $(BUILD)/logs/5_1_grt.log

# Detailed routing
STAGE_INPUTS_route := flow/route_detail.tcl flow/platform.tcl flow/parasitics.tcl
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(call STAGE_STAMP,route)
	@echo "flow: detailed routing, log in $(BUILD)/logs/5_2_route.log"
	$(OPENROAD_RUN) $(FLOW_DIR)/route_detail.tcl > $(BUILD)/logs/5_2_route.log 2>&1
	@grep '^flow:' $(BUILD)/logs/5_2_route.log

# Parasitics of the routed database, in a session of its own
$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.odb flow/extract.tcl
	@echo "flow: extraction of the routed database, log in $(BUILD)/logs/5_2_extract.log"
	EXTRACT_STAGE=5_2_route $(OPENROAD_RUN) $(FLOW_DIR)/extract.tcl > $(BUILD)/logs/5_2_extract.log 2>&1
	@grep '^flow:' $(BUILD)/logs/5_2_extract.log

# ECO on the routed database: leakage recovery, then setup and hold repair on extracted parasitics
STAGE_INPUTS_eco := flow/eco.tcl flow/leakage_recovery.tcl flow/clock_slew.tcl $(BACKEND_SCRIPTS)
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(call STAGE_STAMP,eco)
	@echo "flow: ECO on the routed database, log in $(BUILD)/logs/5_3_eco.log"
	$(OPENROAD_RUN) $(FLOW_DIR)/eco.tcl > $(BUILD)/logs/5_3_eco.log 2>&1
	@grep '^flow:' $(BUILD)/logs/5_3_eco.log

# Fill, final database, DEF, netlist and parasitics
STAGE_INPUTS_final := flow/final.tcl flow/platform.tcl flow/parasitics.tcl
$(BUILD)/6_final.odb: $(BUILD)/5_3_eco.odb $(call STAGE_STAMP,final)
	@echo "flow: fill and final views, log in $(BUILD)/logs/6_final.log"
	$(OPENROAD_RUN) $(FLOW_DIR)/final.tcl > $(BUILD)/logs/6_final.log 2>&1
	@grep '^flow:' $(BUILD)/logs/6_final.log
$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# GDS with the platform's layer map
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/stream_gds.py
	@echo "flow: GDS stream-out, log in $(BUILD)/logs/6_gds.log"
	$(KLAYOUT_PYTHON) flow/stream_gds.py $< $@ > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/6_gds.log

# Hand-off views
VIEWS := $(addprefix $(BUILD)/6_final,.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
VIEW_SCRIPTS := flow/views.tcl flow/corners.tcl flow/parasitics.tcl
.PHONY: views views-check views-check-bad-input pin-table
views: $(VIEWS)

# Abstract with pins, supply straps and obstructions
$(BUILD)/6_final.lef: $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
	@echo "flow: abstract, log in $(BUILD)/logs/6_views_abstract.log"
	@VIEW=abstract $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl > $(BUILD)/logs/6_views_abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_views_abstract.log; exit 1; }
	@grep '^flow:' $(BUILD)/logs/6_views_abstract.log

# Copy the functional constraints without their driving cells for the timing models
$(BUILD)/6_final_model.sdc: $(FUNC_SDC)
	@echo "flow: constraints of the timing models, $< without set_driving_cell"
	@{ echo "# Constraints of the timing models, generated from $< without its driving cells"; \
	  grep -v '^set_driving_cell ' $<; } > $@
	@if grep -n 'set_driving_cell' $@; then echo "flow: FAIL, a driving cell is left in $@"; rm $@; exit 1; fi

# Timing models, one corner a session
$(BUILD)/6_final_slow.lib $(BUILD)/6_final_fast.lib: $(BUILD)/6_final_%.lib: $(BUILD)/6_final.odb \
  $(BUILD)/6_final.spef $(BUILD)/6_final_model.sdc $(VIEW_SCRIPTS)
	@echo "flow: $* corner timing model, log in $(BUILD)/logs/6_views_$*.log"
	@VIEW=model CORNERS=$* $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl > $(BUILD)/logs/6_views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_views_$*.log; exit 1; }
	@grep '^flow:' $(BUILD)/logs/6_views_$*.log

# Constraints of each mode with the reference register resolved
$(BUILD)/6_final_func.sdc $(BUILD)/6_final_shift.sdc: $(BUILD)/6_final_%.sdc: $(BUILD)/6_final.odb \
  $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_SCRIPTS)
	@echo "flow: constraints of mode $*, log in $(BUILD)/logs/6_views_$*.log"
	@VIEW=constraints MODE=$* MODE_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	  $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl > $(BUILD)/logs/6_views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_views_$*.log; exit 1; }
	@grep '^flow:' $(BUILD)/logs/6_views_$*.log

# Parasitics at both corners
# The kit's extraction rules have one corner, so both names link to the one extraction.
$(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef: $(BUILD)/6_final.spef
	ln -sf $(notdir $<) $@

# Port timing of the block on its extracted parasitics, one corner a session
$(BUILD)/reports/views_block_slow.tsv $(BUILD)/reports/views_block_fast.tsv: $(BUILD)/reports/views_block_%.tsv: \
  $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final_model.sdc flow/views_check_block.tcl flow/corners.tcl \
  flow/parasitics.tcl \
  | $(BUILD)/reports
	@echo "flow: $* corner port timing of the block, log in $(BUILD)/logs/views_block_$*.log"
	@CORNERS=$* $(OPENROAD_RUN) $(FLOW_DIR)/views_check_block.tcl > $(BUILD)/logs/views_block_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_block_$*.log; exit 1; }
	@grep '^flow:' $(BUILD)/logs/views_block_$*.log

# Check the abstract and the timing models against the netlist, the pin edges and the block's own timing
VIEWS_CHECK = $(PYTHON) scripts/check_views.py --build $(BUILD) --interface doc/interface.rst
views-check: views $(BUILD)/reports/views_block_slow.tsv $(BUILD)/reports/views_block_fast.tsv
	$(VIEWS_CHECK) --work $(BUILD)/views_check

# The same check on an abstract without a pin, on a fast model slower than the slow one and on a block table
# without the paths of an output that the model times
# Each copy must fail with its own message, and a check that fails for another reason fails this target.
views-check-bad-input: views $(BUILD)/reports/views_block_slow.tsv $(BUILD)/reports/views_block_fast.tsv \
  tests/flow/break_views.py
	@for fault in missing_pin slow_fast_model arc_without_path; do \
	  out=$(BUILD)/views_bad/$$fault; \
	  echo "views: check of the $$fault copy, which must fail"; \
	  $(PYTHON) tests/flow/break_views.py $$fault --build $(BUILD) --out $$out || exit 1; \
	  status=0; $(VIEWS_CHECK) --work $$out $$(cat $$out/arguments) > $$out/check.log 2>&1 || status=$$?; \
	  grep -E -f $$out/expected $$out/check.log; \
	  if [ $$status -ne 1 ] || ! grep -E -q -f $$out/expected $$out/check.log; then \
	    echo "views: FAIL, the $$fault copy was not rejected for its fault (status $$status)"; exit 1; fi; \
	done; echo "views: every broken copy was rejected"

# Pin table of the integration notes from the abstract
# VIEWS_RUN names the run that built the abstract, for the table's heading.
pin-table: $(BUILD)/6_final.lef scripts/pin_table.py
	$(if $(VIEWS_RUN),,$(error name the run of $(BUILD) in VIEWS_RUN))
	$(PYTHON) scripts/pin_table.py $< doc/integration_pins.rst --run "$(VIEWS_RUN)"

# Power sources of the IR analysis, from the bump plan over the power grid
# The file is committed with the sign-off configuration; run this after a change of the outline or the grid.
.PHONY: power-sources
power-sources: $(BUILD)/2_2_pdn.odb flow/power_sources.tcl
	DESIGN_DB=$< POWER_SOURCES=signoff/power_sources.toml $(OPENROAD_RUN) $(FLOW_DIR)/power_sources.tcl \
	  > $(BUILD)/logs/power_sources.log 2>&1
	@grep '^flow:' $(BUILD)/logs/power_sources.log

# Leakage at TT by Vt class, before and after the recovery of the ECO stage
.PHONY: leakage-report
leakage-report: $(BUILD)/reports/5_2_route_leakage.json $(BUILD)/reports/6_final_leakage.json
$(BUILD)/reports/%_leakage.json: $(BUILD)/%.odb flow/leakage_report.tcl
	@echo "flow: leakage of $* at TT, log in $(BUILD)/logs/$*_leakage.log"
	DESIGN_DB=$< LEAKAGE_REPORT=$@ $(OPENROAD_RUN) $(FLOW_DIR)/leakage_report.tcl > $(BUILD)/logs/$*_leakage.log 2>&1
	@grep '^flow:' $(BUILD)/logs/$*_leakage.log

# Power at TT on the workload by group (clock network, registers, combinational cells, macros)
# It reads the per-instance table of sign-off's power item, so it runs after sign-off (make signoff). The bad
# copy drops one register from the groups, and the report must fail on it.
SIGNOFF_POWER ?= build/signoff/full/power/instances.tsv
.PHONY: power-groups power-groups-bad-input
power-groups: $(BUILD)/reports/6_final_power_groups.tsv scripts/power_groups.py
	@$(PYTHON) scripts/power_groups.py --instances $(SIGNOFF_POWER) --groups $< \
	  --limits signoff/ldpc_decoder.limits.toml --json $(BUILD)/reports/6_final_power_groups.json \
	  > $(BUILD)/reports/6_final_power_groups.txt 2>&1 || { cat $(BUILD)/reports/6_final_power_groups.txt; exit 1; }
	@cat $(BUILD)/reports/6_final_power_groups.txt
$(BUILD)/reports/6_final_power_groups.tsv: $(BUILD)/6_final.odb flow/power_groups.tcl
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	DESIGN_DB=$< POWER_GROUPS=$@ $(OPENROAD_RUN) $(FLOW_DIR)/power_groups.tcl > $(BUILD)/logs/6_final_power_groups.log 2>&1
	@grep '^power groups:' $(BUILD)/logs/6_final_power_groups.log
power-groups-bad-input: $(BUILD)/reports/6_final_power_groups.tsv scripts/power_groups.py
	@awk -F'\t' '!dropped && $$2 == "register" {dropped = 1; next} {print}' $< > $(BUILD)/reports/power_groups_bad.tsv
	@status=0; $(PYTHON) scripts/power_groups.py --instances $(SIGNOFF_POWER) --groups $(BUILD)/reports/power_groups_bad.tsv \
	  --limits signoff/ldpc_decoder.limits.toml --json $(BUILD)/reports/power_groups_bad.json \
	  > $(BUILD)/reports/power_groups_bad.log 2>&1 || status=$$?; cat $(BUILD)/reports/power_groups_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'has no group in' $(BUILD)/reports/power_groups_bad.log; then \
	  echo "power groups: FAIL, the copy without a register was not rejected"; exit 1; fi
	@echo "power groups: the copy without a register was rejected"
