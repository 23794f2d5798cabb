# Revision A1: metal-only ECO on the A0 final database

A1_RTL = $(patsubst rtl/%,$(A1_SOURCE)/rtl/%,$(FLOW_RTL))
A1_ECO := $(A1_DIR)/eco
A1_LOGS := $(A1_DIR)/logs
A1_REPORTS := $(A1_DIR)/reports
ECO_REACH_UM ?= 40
ECO_BUFFER_UM ?= 30

# Thread count of the ECO stages
# The detailed router's result follows its thread count, so the stages after the assignment run on a fixed
# count, whatever THREADS the A0 flow takes.
ECO_THREADS := 6
OPENROAD_PYTHON = $(OPENROAD) -python -no_init -threads $(ECO_THREADS) -exit

.PHONY: a1-synth a1-patch a1-layout a1-final

$(A1_ECO) $(A1_LOGS) $(A1_REPORTS):
	mkdir -p $@

# Synthesis of the A1 RTL with the A0 script
STAGE_INPUTS_a1_synth := flow/synth.tcl flow/clock_gate_icg.v flow/cell_report.py
$(A1_DIR)/1_synth.v: $(A1_DIR)/stamps/a1_source.done $(call A1_STAMP,a1_synth) | $(A1_LOGS) $(A1_REPORTS)
	@echo "a1: synthesis of the patched RTL, log in $(A1_LOGS)/1_synth.log"
	BUILD=$(A1_DIR) FLOW_RTL="$(A1_RTL)" $(YOSYS) -c flow/synth.tcl > $(A1_LOGS)/1_synth.log 2>&1
	$(PYTHON) flow/cell_report.py $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --json $(A1_REPORTS)/1_synth_cells.json \
	  > $(A1_REPORTS)/1_synth_cells.txt
a1-synth: $(A1_DIR)/1_synth.v

# Functional difference against the A0 final netlist, cut at nets proved equal by simulation
STAGE_INPUTS_a1_patch := scripts/eco_patch.py scripts/eco_netlist.py
$(A1_ECO)/patch.json: $(A1_DIR)/1_synth.v $(BUILD)/6_final.v $(A0_START_CHECK) $(call A1_STAMP,a1_patch) | $(A1_ECO)
	@echo "a1: functional patch, log in $(A1_LOGS)/7_0_patch.log"
	@$(PYTHON) scripts/eco_patch.py --a0 $(BUILD)/6_final.v --a1 $< --out $@ > $(A1_LOGS)/7_0_patch.log 2>&1 \
	  || { cat $(A1_LOGS)/7_0_patch.log; exit 1; }
	@grep -v '^eco_patch:   gate' $(A1_LOGS)/7_0_patch.log

# Mapping onto the spare cells' kinds
STAGE_INPUTS_a1_map := scripts/eco_map.py flow/spare_table.tsv
$(A1_ECO)/patch_mapped.json: $(A1_ECO)/patch.json $(call A1_STAMP,a1_map)
	@$(PYTHON) scripts/eco_map.py --patch $< --table flow/spare_table.tsv --work $(A1_ECO)/map --out $@
a1-patch: $(A1_ECO)/patch_mapped.json

# Assignment to spares and the edits on the A0 database
STAGE_INPUTS_a1_assign := scripts/eco_assign.py scripts/def_nets.py
$(A1_DIR)/7_1_patch.odb: $(A1_ECO)/patch_mapped.json $(BUILD)/6_final.odb $(BUILD)/6_final.def \
  $(call A1_STAMP,a1_assign)
	@echo "a1: spare assignment and edits, log in $(A1_LOGS)/7_1_patch.log"
	@ECO_DB=$(BUILD)/6_final.odb ECO_DEF=$(BUILD)/6_final.def ECO_PATCH=$< ECO_OUT=$@ \
	  ECO_DEF_OUT=$(A1_DIR)/7_1_patch.def ECO_REPORT=$(A1_REPORTS)/7_1_patch.json ECO_REACH_UM=$(ECO_REACH_UM) ECO_BUFFER_UM=$(ECO_BUFFER_UM) \
	  $(OPENROAD_PYTHON) scripts/eco_assign.py > $(A1_LOGS)/7_1_patch.log 2>&1 \
	  || { grep '^eco_assign' $(A1_LOGS)/7_1_patch.log; tail -5 $(A1_LOGS)/7_1_patch.log; exit 1; }
	@grep '^eco_assign' $(A1_LOGS)/7_1_patch.log
$(A1_DIR)/7_1_patch.def $(A1_REPORTS)/7_1_patch.json: $(A1_DIR)/7_1_patch.odb

# Routing of the changed nets with every other net held, spliced into the patched DEF
STAGE_INPUTS_a1_route := scripts/eco_route.py scripts/eco_splice.py scripts/def_nets.py
$(A1_DIR)/7_2_route.def: $(A1_DIR)/7_1_patch.def $(A1_REPORTS)/7_1_patch.json $(call A1_STAMP,a1_route)
	@echo "a1: routing of the changed nets, log in $(A1_LOGS)/7_2_route_N.log"
	@rm -f $(A1_REPORTS)/eco_route_extra.json
	@for attempt in 1 2 3; do \
	  status=0; ECO_DEF_IN=$(A1_DIR)/7_1_patch.def ECO_REPORT=$(A1_REPORTS)/7_1_patch.json \
	    ECO_DEF_OUT=$(A1_DIR)/7_2_scratch.def ECO_WORK=$(A1_REPORTS) THREADS=$(ECO_THREADS) \
	    $(OPENROAD_PYTHON) scripts/eco_route.py > $(A1_LOGS)/7_2_route_$$attempt.log 2>&1 || status=$$?; \
	  grep -E '^eco_route: [0-9a-z]' $(A1_LOGS)/7_2_route_$$attempt.log | grep -v 'changed net'; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 3 ]; then grep -E 'ERROR|FAIL' $(A1_LOGS)/7_2_route_$$attempt.log; exit 1; fi; \
	done
	@$(PYTHON) scripts/eco_splice.py --patched $(A1_DIR)/7_1_patch.def --routed $(A1_DIR)/7_2_scratch.def \
	  --nets $(A1_REPORTS)/eco_route_nets.json --out $@
a1-layout: $(A1_DIR)/7_2_route.def

# Final database, DEF, netlist and parasitics
STAGE_INPUTS_a1_final := flow/a1_final.tcl flow/platform.tcl flow/parasitics.tcl
$(A1_DIR)/6_final.odb: $(A1_DIR)/7_2_route.def $(call A1_STAMP,a1_final)
	@echo "a1: final database, log in $(A1_LOGS)/6_final.log"
	@A1_BUILD=$(A1_DIR) THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit flow/a1_final.tcl \
	  > $(A1_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(A1_LOGS)/6_final.log; exit 1; }
	@grep '^flow:' $(A1_LOGS)/6_final.log
$(A1_DIR)/6_final.def $(A1_DIR)/6_final.v $(A1_DIR)/6_final.spef: $(A1_DIR)/6_final.odb

$(A1_DIR)/6_final.gds: $(A1_DIR)/6_final.def $(A1_DIR)/6_final.odb flow/stream_gds.py
	@echo "a1: GDS stream-out, log in $(A1_LOGS)/6_gds.log"
	@$(KLAYOUT_PYTHON) flow/stream_gds.py $< $@ > $(A1_LOGS)/6_gds.log 2>&1 || { tail -20 $(A1_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(A1_LOGS)/6_gds.log
a1-final: $(A1_DIR)/6_final.gds

# The assignment on a patch with a kind that no cluster holds, and with a reach of 1 um, which must both refuse
a1-patch-bad-input: $(A1_ECO)/patch_mapped.json $(BUILD)/6_final.odb $(BUILD)/6_final.def tests/flow/break_patch.py \
  scripts/eco_assign.py
	@mkdir -p $(A1_DIR)/patch_bad
	@$(PYTHON) tests/flow/break_patch.py $< $(A1_DIR)/patch_bad/patch_kind.json
	@for case in kind reach; do \
	  patch=$<; reach=$(ECO_REACH_UM); expected='a kind that the spare table does not hold, for (edit|register) '; \
	  if [ $$case = kind ]; then patch=$(A1_DIR)/patch_bad/patch_kind.json; else reach=1; \
	    expected='no free [A-Za-z0-9_]+ within 1 um .* for the cone of (edit|register) '; fi; \
	  echo "a1: assignment of the $$case copy, which must refuse"; \
	  status=0; ECO_DB=$(BUILD)/6_final.odb ECO_DEF=$(BUILD)/6_final.def ECO_PATCH=$$patch \
	    ECO_OUT=$(A1_DIR)/patch_bad/$$case.odb ECO_DEF_OUT=$(A1_DIR)/patch_bad/$$case.def \
	    ECO_REPORT=$(A1_DIR)/patch_bad/$$case.json ECO_REACH_UM=$$reach \
	    $(OPENROAD_PYTHON) scripts/eco_assign.py > $(A1_DIR)/patch_bad/$$case.log 2>&1 || status=$$?; \
	  grep 'REFUSED' $(A1_DIR)/patch_bad/$$case.log; \
	  if [ $$status -eq 0 ] || ! grep -E -q "REFUSED, .*$$expected" $(A1_DIR)/patch_bad/$$case.log; then \
	    echo "a1: FAIL, the $$case copy was not refused with its cone named"; exit 1; fi; \
	done; echo "a1: both broken patches were refused"

# Shift through every chain of the A1 netlist, whose spare flops keep their links
.PHONY: a1-scan-sim-final a1-reset-sim a1-leakage-report a1-patch-bad-input
a1-scan-sim-final: $(A1_DIR)/6_final.odb scan-sim-cut
	@echo "scan: shift simulation of the A1 netlist, files in $(A1_DIR)/scan_sim_final"
	$(PYTHON) tests/scan/run_scan_sim.py $(A1_DIR)/6_final.v $(SCAN_CHAINS) $(A1_DIR)/scan_sim_final

# Four-state reset simulation of the A1 netlist
a1-reset-sim: $(A1_DIR)/1_synth.v
	tests/reset/run.sh $<

# Leakage of A1 at TT by Vt class
a1-leakage-report: $(A1_REPORTS)/6_final_leakage.json
$(A1_REPORTS)/6_final_leakage.json: $(A1_DIR)/6_final.odb flow/leakage_report.tcl
	@echo "a1: leakage at TT, log in $(A1_LOGS)/6_final_leakage.log"
	DESIGN_DB=$< LEAKAGE_REPORT=$@ $(OPENROAD_RUN) $(FLOW_DIR)/leakage_report.tcl > $(A1_LOGS)/6_final_leakage.log 2>&1
	@grep '^flow:' $(A1_LOGS)/6_final_leakage.log

# Constraints of A1 on its synthesized netlist, which CI does not place
.PHONY: a1-early
a1-early: $(A1_DIR)/1_synth.v
	$(SIGNOFF) run $(A1_CONFIG) --early $< -j $(SIGNOFF_CORES) --out build/signoff/a1_early
