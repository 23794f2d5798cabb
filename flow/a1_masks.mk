# Revision A1: a1_masks

.PHONY: a0-start-record a0-start-check a0-start-check-bad-input mask-report mask-report-bad-input

# A0 layout and A1 outputs
# The A0 files are prerequisites by their full path, so that make does not walk the flow's own rules for
# build/flow: those rewrite its stamps and would rerun a stage whose scripts changed. A0 is the signed-off
# release 1.5 layout and is only read here.
A0_FLOW := build/flow
A0_DEF := $(A0_FLOW)/6_final.def
A0_GDS := $(A0_FLOW)/6_final.gds
A0_FILES := $(abspath $(A0_DEF) $(A0_GDS))
A0_START_RECORD := eco/a0_start.tsv
A0_START_CHECK := build/a1/a0_start_check.txt
A1_GDS ?= build/a1/6_final.gds
MASK_REPORT := build/a1/reports/mask_report.txt
MASKS_SCRATCH := build/a1_masks
GDS_LAYERS = $(KLAYOUT_PYTHON) scripts/gds_layers.py --jobs $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# Layers of the metal-only change
# Names are the kit's; every other layer, V0 and the pin and label purposes included, must stay as A0 has it.
MASK_LAYERS_ALLOWED := M1 M2 M3 M4 M5 V1 V2 V3 V4
MASK_LAYERS_REQUIRED := $(MASK_LAYERS_ALLOWED) M6 M7 V5 V6

# Record the content of a step's inputs
# The flow's stamps live in build/flow, which belongs to A0 and is never written here.
MASKS_STAMP = build/a1/stamps/masks_$(1).sha
build/a1/stamps/masks_%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(MASKS_INPUTS_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "masks: inputs of $* changed"; fi

# Regenerate the A0 start record
a0-start-record: $(A0_FILES) scripts/gds_layers.py
	@echo "masks: A0 start record of $(A0_FLOW) in $(A0_START_RECORD)"
	@$(GDS_LAYERS) digest $(A0_GDS) --file $(A0_DEF) --out $(A0_START_RECORD) --generator "make a0-start-record"

# Check A0 against its record
# The pass file is written only on a pass, so the A1 ECO chain can depend on it.
MASKS_INPUTS_a0_start_check := scripts/gds_layers.py $(A0_START_RECORD)
$(A0_START_CHECK): $(A0_FILES) $(call MASKS_STAMP,a0_start_check)
	@echo "masks: A0 start check of $(A0_FLOW) against $(A0_START_RECORD)"
	@rm -f $@ $@.new
	@$(GDS_LAYERS) check $(A0_START_RECORD) --gds $(A0_GDS) --file $(A0_DEF) --out $@.new
	@mv $@.new $@
a0-start-check: $(A0_START_CHECK)
	@grep '^gds: PASS' $<

# Check a copy of A0 with one Active shape moved, which must fail on Active alone
a0-start-check-bad-input: $(A0_FILES) $(A0_START_RECORD) scripts/gds_layers.py tests/flow/move_gds_shape.py
	@mkdir -p $(MASKS_SCRATCH)
	@echo "masks: A0 start check of a copy with one Active shape moved, which must fail"
	@$(KLAYOUT_PYTHON) tests/flow/move_gds_shape.py $(A0_GDS) $(MASKS_SCRATCH)/a0_active_moved.gds Active
	@rm -f $(MASKS_SCRATCH)/a0_start_check_bad.txt
	@status=0; $(GDS_LAYERS) check $(A0_START_RECORD) --gds $(MASKS_SCRATCH)/a0_active_moved.gds --file $(A0_DEF) \
	  --out $(MASKS_SCRATCH)/a0_start_check_bad.txt > $(MASKS_SCRATCH)/a0_start_check_bad.log 2>&1 || status=$$?; \
	grep -E '^gds: (file|layer|FAIL|PASS)' $(MASKS_SCRATCH)/a0_start_check_bad.log; \
	if [ $$status -eq 0 ] || [ -e $(MASKS_SCRATCH)/a0_start_check_bad.txt ]; then \
	  echo "masks: FAIL, the moved Active shape went unnoticed"; exit 1; fi; \
	if [ "$$(grep -c '^gds: \(file\|layer\) ' $(MASKS_SCRATCH)/a0_start_check_bad.log)" != 1 ] \
	  || ! grep -q '^gds: layer Active (11/0) differs from the record' $(MASKS_SCRATCH)/a0_start_check_bad.log; then \
	  echo "masks: FAIL, the check did not fail on Active alone, log in $(MASKS_SCRATCH)/a0_start_check_bad.log"; \
	  tail -5 $(MASKS_SCRATCH)/a0_start_check_bad.log; exit 1; fi
	@echo "masks: the moved Active shape was detected as expected"

# Compare the A1 masks with A0
# The report is rewritten on every run, and kept on a failure for reading.
mask-report: $(A0_FILES) $(A1_GDS) scripts/gds_layers.py
	@mkdir -p $(dir $(MASK_REPORT))
	@rm -f $(MASK_REPORT)
	@echo "masks: $(A1_GDS) against $(A0_GDS), only $(MASK_LAYERS_ALLOWED) may change"
	@status=0; $(GDS_LAYERS) compare $(A0_GDS) $(A1_GDS) --allow "$(MASK_LAYERS_ALLOWED)" \
	  --require "$(MASK_LAYERS_REQUIRED)" --report $(MASK_REPORT) > $(MASK_REPORT:.txt=.log) 2>&1 || status=$$?; \
	if [ -s $(MASK_REPORT) ] && grep -q '^masks: ' $(MASK_REPORT); then sed -n '/^Changes$$/,$$p' $(MASK_REPORT); \
	else tail -5 $(MASK_REPORT:.txt=.log); echo "masks: FAIL, no report, log in $(MASK_REPORT:.txt=.log)"; exit 1; fi; \
	exit $$status

# Compare a copy of A1 with one M6 shape moved, which must fail on M6 alone
mask-report-bad-input: $(A0_FILES) $(A1_GDS) scripts/gds_layers.py tests/flow/move_gds_shape.py
	@mkdir -p $(MASKS_SCRATCH)
	@echo "masks: mask report of a copy of $(A1_GDS) with one M6 shape moved, which must fail"
	@$(KLAYOUT_PYTHON) tests/flow/move_gds_shape.py $(A1_GDS) $(MASKS_SCRATCH)/a1_m6_moved.gds M6
	@rm -f $(MASKS_SCRATCH)/mask_report_bad.txt
	@status=0; $(GDS_LAYERS) compare $(A0_GDS) $(MASKS_SCRATCH)/a1_m6_moved.gds --allow "$(MASK_LAYERS_ALLOWED)" \
	  --require "$(MASK_LAYERS_REQUIRED)" --report $(MASKS_SCRATCH)/mask_report_bad.txt \
	  > $(MASKS_SCRATCH)/mask_report_bad.log 2>&1 || status=$$?; \
	sed -n '/^Faults$$/,$$p' $(MASKS_SCRATCH)/mask_report_bad.txt; \
	if [ $$status -eq 0 ]; then echo "masks: FAIL, the moved M6 shape went unnoticed"; exit 1; fi; \
	if [ "$$(sed -n '/^Faults$$/,/^$$/p' $(MASKS_SCRATCH)/mask_report_bad.txt | sed 1d | grep -c .)" != 1 ] \
	  || ! grep -q '^M6 (60/0) changed and is not an allowed layer$$' $(MASKS_SCRATCH)/mask_report_bad.txt; then \
	  echo "masks: FAIL, the report did not fail on M6 alone, log in $(MASKS_SCRATCH)/mask_report_bad.log"; \
	  tail -5 $(MASKS_SCRATCH)/mask_report_bad.log; exit 1; fi
	@echo "masks: the moved M6 shape was detected as expected"
