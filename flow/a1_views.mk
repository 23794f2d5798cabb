# Revision A1: spare report, hand-off views and picture

.PHONY: a1-spare-report a1-spare-report-bad-input a1-views a1-views-check a1-views-check-bad-input a1-image

# A1 inputs
# The ECO chain's outputs are prerequisites by their full path, so that make does not walk flow/a1_eco.mk's rules
# for them: those rerun the ECO route when a stamp changes, and the chain is run on its own.
A1_FINAL := $(abspath $(A1_DIR))
A1_PATCH_REPORT := $(A1_FINAL)/reports/7_1_patch.json
A1_SPARES := $(A1_DIR)/spares

# Spare report of the A1 final database
# The spares that 7_1_patch.json assigns are reported as used and held to every rule but the ties; the rest must
# still pass A0's rules, and the counts by region and the coverage are given after use.
SPARE_CHECK_A1 = $(SPARE_CHECK) --stage final --used $(A1_PATCH_REPORT)
a1-spare-report: $(A1_FINAL)/6_final.odb $(A1_PATCH_REPORT) flow/spare_report.tcl scripts/check_spares.py \
  flow/spare_table.tsv
	@mkdir -p $(A1_SPARES)
	@echo "spares: A1 report of $(A1_DIR)/6_final.odb with the spares used by $(A1_PATCH_REPORT)"
	@DESIGN_DB=$(A1_DIR)/6_final.odb SPARE_DUMP=$(A1_SPARES)/6_final_spares_dump.json \
	  SPARE_CELLS=$(A1_SPARES)/6_final_spares_dump_cells.tsv $(OPENROAD_RUN) flow/spare_report.tcl \
	  > $(A1_SPARES)/6_final_spares_dump.log 2>&1 || { tail -20 $(A1_SPARES)/6_final_spares_dump.log; exit 1; }
	@grep '^spare report:' $(A1_SPARES)/6_final_spares_dump.log
	@status=0; $(SPARE_CHECK_A1) $(A1_SPARES)/6_final_spares_dump.json $(A1_SPARES)/6_final_spares_dump_cells.tsv \
	  --json $(A1_SPARES)/6_final_spares.json > $(A1_SPARES)/6_final_spares.txt 2>&1 || status=$$?; \
	cat $(A1_SPARES)/6_final_spares.txt; exit $$status

# The same report against broken copies of the assignment
# One copy leaves out a used spare, the other lists a spare that is still tied. Each must fail on that spare
# alone, by name; a failure for another reason fails this target. The dump of a1-spare-report is reused.
a1-spare-report-bad-input: a1-spare-report tests/flow/break_spare_use.py
	@for fault in unlisted_used listed_tied; do \
	  out=$(A1_SPARES)/bad/$$fault; \
	  echo "spares: A1 report against the $$fault copy of the assignment, which must fail"; \
	  $(PYTHON) tests/flow/break_spare_use.py $$fault --used $(A1_PATCH_REPORT) \
	    --dump $(A1_SPARES)/6_final_spares_dump.json --out $$out || exit 1; \
	  status=0; $(SPARE_CHECK) --stage final --used $$out/7_1_patch.json $(A1_SPARES)/6_final_spares_dump.json \
	    $(A1_SPARES)/6_final_spares_dump_cells.tsv > $$out/check.txt 2>&1 || status=$$?; \
	  grep 'FAIL' $$out/check.txt; \
	  others=$$(grep '^spares: FAIL ' $$out/check.txt | grep -v -E -f $$out/allowed | wc -l); \
	  if [ $$status -ne 1 ] || ! grep -q -E -f $$out/expected $$out/check.txt || [ $$others -ne 0 ]; then \
	    echo "spares: FAIL, the $$fault copy was not rejected for its fault alone" \
	      "(status $$status, $$others other items)"; \
	    exit 1; fi; \
	done; echo "spares: both broken copies of the assignment were rejected by name"

# Hand-off views
# The A0 scripts read the build folder from BUILD, which each recipe sets to the A1 folder.
A1_VIEWS := $(addprefix $(A1_DIR)/6_final,.lef _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
A1_VIEW_SCRIPTS := flow/views.tcl flow/corners.tcl flow/parasitics.tcl
a1-views: $(A1_VIEWS)

# Write the abstract
$(A1_DIR)/6_final.lef: $(A1_FINAL)/6_final.odb $(A1_VIEW_SCRIPTS)
	@mkdir -p $(A1_DIR)/logs
	@echo "a1: abstract, log in $(A1_DIR)/logs/6_views_abstract.log"
	@BUILD=$(A1_DIR) VIEW=abstract $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl > $(A1_DIR)/logs/6_views_abstract.log 2>&1 \
	  || { tail -20 $(A1_DIR)/logs/6_views_abstract.log; exit 1; }
	@grep '^flow:' $(A1_DIR)/logs/6_views_abstract.log

# Copy the functional constraints without their driving cells
$(A1_DIR)/6_final_model.sdc: $(FUNC_SDC)
	@echo "a1: constraints of the timing models, $< without set_driving_cell"
	@{ echo "# Constraints of the timing models, generated from $< without its driving cells"; \
	  grep -v '^set_driving_cell ' $<; } > $@
	@if grep -n 'set_driving_cell' $@; then echo "a1: FAIL, a driving cell is left in $@"; rm $@; exit 1; fi

# Write the timing models, one corner a session
$(A1_DIR)/6_final_slow.lib $(A1_DIR)/6_final_fast.lib: $(A1_DIR)/6_final_%.lib: $(A1_FINAL)/6_final.odb \
  $(A1_FINAL)/6_final.spef $(A1_DIR)/6_final_model.sdc $(A1_VIEW_SCRIPTS)
	@echo "a1: $* corner timing model, log in $(A1_DIR)/logs/6_views_$*.log"
	@BUILD=$(A1_DIR) VIEW=model CORNERS=$* $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl > $(A1_DIR)/logs/6_views_$*.log 2>&1 \
	  || { tail -20 $(A1_DIR)/logs/6_views_$*.log; exit 1; }
	@grep '^flow:' $(A1_DIR)/logs/6_views_$*.log

# Write the constraints of each mode
$(A1_DIR)/6_final_func.sdc $(A1_DIR)/6_final_shift.sdc: $(A1_DIR)/6_final_%.sdc: $(A1_FINAL)/6_final.odb \
  $(FUNC_SDC) $(SHIFT_SDC) $(A1_VIEW_SCRIPTS)
	@echo "a1: constraints of mode $*, log in $(A1_DIR)/logs/6_views_$*.log"
	@BUILD=$(A1_DIR) VIEW=constraints MODE=$* MODE_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	  $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl > $(A1_DIR)/logs/6_views_$*.log 2>&1 \
	  || { tail -20 $(A1_DIR)/logs/6_views_$*.log; exit 1; }
	@grep '^flow:' $(A1_DIR)/logs/6_views_$*.log

# Link the parasitics of both corners to the one extraction
$(A1_DIR)/6_final_slow.spef $(A1_DIR)/6_final_fast.spef: $(A1_FINAL)/6_final.spef
	ln -sf $(notdir $<) $@

# Time the block's ports, one corner a session
$(A1_DIR)/reports/views_block_slow.tsv $(A1_DIR)/reports/views_block_fast.tsv: $(A1_DIR)/reports/views_block_%.tsv: \
  $(A1_FINAL)/6_final.odb $(A1_FINAL)/6_final.spef $(A1_DIR)/6_final_model.sdc flow/views_check_block.tcl \
  flow/corners.tcl flow/parasitics.tcl
	@echo "a1: $* corner port timing of the block, log in $(A1_DIR)/logs/views_block_$*.log"
	@BUILD=$(A1_DIR) CORNERS=$* $(OPENROAD_RUN) $(FLOW_DIR)/views_check_block.tcl \
	  > $(A1_DIR)/logs/views_block_$*.log 2>&1 || { tail -20 $(A1_DIR)/logs/views_block_$*.log; exit 1; }
	@grep '^flow:' $(A1_DIR)/logs/views_block_$*.log

# Check the views against the A1 netlist, the pin edges and the block's own timing
# The netlist is A1's 6_final.v, read by the check from the build folder; the views must also carry A0's ports.
A1_VIEWS_CHECK = $(PYTHON) scripts/check_views.py --build $(A1_DIR) --interface doc/interface.rst
a1-views-check: a1-views $(A1_DIR)/reports/views_block_slow.tsv $(A1_DIR)/reports/views_block_fast.tsv
	$(A1_VIEWS_CHECK) --work $(A1_DIR)/views_check

# The same check on broken copies, each of which must fail with its own message
a1-views-check-bad-input: a1-views $(A1_DIR)/reports/views_block_slow.tsv $(A1_DIR)/reports/views_block_fast.tsv \
  tests/flow/break_views.py
	@for fault in missing_pin slow_fast_model arc_without_path; do \
	  out=$(A1_DIR)/views_bad/$$fault; \
	  echo "a1: views check of the $$fault copy, which must fail"; \
	  $(PYTHON) tests/flow/break_views.py $$fault --build $(A1_DIR) --out $$out || exit 1; \
	  status=0; $(A1_VIEWS_CHECK) --work $$out $$(cat $$out/arguments) > $$out/check.log 2>&1 || status=$$?; \
	  grep -E -f $$out/expected $$out/check.log; \
	  if [ $$status -ne 1 ] || ! grep -E -q -f $$out/expected $$out/check.log; then \
	    echo "a1: FAIL, the $$fault copy was not rejected for its fault (status $$status)"; exit 1; fi; \
	done; echo "a1: every broken copy of the views was rejected"

# Layout picture with the used spares marked
# The highlights need a GUI session, which runs without a display on the offscreen platform. Such a session ends
# with status 0 even when the script exits with 1, so the recipe also looks for the picture and the failure line.
a1-image: $(A1_DIR)/6_final_spares.png
	convert $< -resize 1200x -colors 256 PNG8:runs/a1_final.png
	convert $< -resize 600x -colors 256 PNG8:runs/a1_final_small.png
$(A1_DIR)/6_final_spares.png: $(A1_FINAL)/6_final.odb $(A1_PATCH_REPORT) flow/a1_image.tcl
	@mkdir -p $(A1_DIR)/logs
	@echo "a1: layout picture $@ with the used spares marked, log in $(A1_DIR)/logs/6_final_spares_image.log"
	@rm -f $@
	@DESIGN_DB=$(A1_DIR)/6_final.odb A1_USED=$(A1_PATCH_REPORT) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -no_init -threads 1 -gui flow/a1_image.tcl > $(A1_DIR)/logs/6_final_spares_image.log 2>&1 \
	  || { tail -20 $(A1_DIR)/logs/6_final_spares_image.log; exit 1; }
	@grep '^a1 image:' $(A1_DIR)/logs/6_final_spares_image.log
	@if [ ! -s $@ ] || grep -q '^a1 image: FAIL' $(A1_DIR)/logs/6_final_spares_image.log; then rm -f $@; exit 1; fi
