# Revision A1: a1_function

A1_DIR := build/a1
A1_SOURCE := $(A1_DIR)/src
A1_CONFIG := signoff/ldpc_decoder_a1.toml
A1_PATCH := eco/a1_rtl.patch

.PHONY: a1-source a1-cases a1-bench a1-coverage a1-mutants

# Record the content of the A1 inputs
# The stamp is rewritten only when the content of rtl/ or of the patch changes, as for the flow stages.
A1_STAMP = $(A1_DIR)/stamps/$(1).sha
$(A1_DIR)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(STAGE_INPUTS_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "a1: inputs of $* changed"; fi

# Patch a copy of the A0 RTL
STAGE_INPUTS_a1_source := $(wildcard rtl/*.sv) $(A1_PATCH)
$(A1_DIR)/stamps/a1_source.done: $(call A1_STAMP,a1_source)
	@echo "a1: copying rtl/ to $(A1_SOURCE)/rtl and applying $(A1_PATCH)"
	rm -rf $(A1_SOURCE)/rtl
	mkdir -p $(A1_SOURCE)
	cp -r rtl $(A1_SOURCE)/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(A1_SOURCE) < $(A1_PATCH)
	@touch $@

a1-source: $(A1_DIR)/stamps/a1_source.done

# Regenerate the A1 bench cases from the model
a1-cases:
	$(PYTHON) model/generate_cases.py --revision A1
	$(PYTHON) model/generate_list_cases.py --revision A1

# Run the A1 bench, coverage and mutants under sign-off
a1-bench: a1-source
	$(SIGNOFF) run $(A1_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/a1_bench

a1-coverage: a1-source
	$(SIGNOFF) run $(A1_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/a1_coverage

a1-mutants: a1-source
	$(SIGNOFF) run $(A1_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/a1_mutants
