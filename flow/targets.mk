# Targets outside the sign-off command

.PHONY: targets

# Measure the final design
$(BUILD)/reports/targets.json: $(BUILD)/6_final.odb flow/targets.tcl | $(BUILD)/logs $(BUILD)/reports
	@echo "targets: measuring $<, log in $(BUILD)/logs/targets.log"
	@DESIGN_DB=$< TARGETS_REPORT=$@ $(OPENROAD_RUN) flow/targets.tcl > $(BUILD)/logs/targets.log 2>&1 \
	  || { grep -E '^(targets|Error|\[ERROR)' $(BUILD)/logs/targets.log; exit 1; }
	@grep '^targets:' $(BUILD)/logs/targets.log

# Judge the targets, first on a bad report that must fail
# Only exit status 1 counts as a rejection, because status 2 means the judge could not read the report.
targets: $(BUILD)/reports/targets.json scripts/check_targets.py tests/flow/bad_targets.json
	@echo "targets: check on tests/flow/bad_targets.json, which must fail"
	@status=0; $(PYTHON) scripts/check_targets.py tests/flow/bad_targets.json || status=$$?; \
	if [ $$status -eq 1 ]; then echo "targets: the bad report was rejected as expected"; \
	elif [ $$status -eq 0 ]; then echo "targets: FAIL, the bad report passed the check"; exit 1; \
	else echo "targets: FAIL, the check could not judge the bad report"; exit 1; fi
	$(PYTHON) scripts/check_targets.py $<
