# Clock tree report

TREE_REPORTS ?= $(BUILD)/reports
TREE_LOGS ?= $(BUILD)/logs
TREE_CHAINS ?= $(SCAN_CHAINS)
TREE_CORNERS := SS TT FF
TREE_SCRIPTS := flow/clock_tree_report.tcl flow/parasitics.tcl $(FUNC_SDC)
TREE_MERGE = $(PYTHON) scripts/clock_tree_report.py

.PHONY: tree-report-cts tree-report-grt tree-report-final tree-report-bad-input
tree-report-cts: $(TREE_REPORTS)/4_cts_tree_report.txt
tree-report-grt: $(TREE_REPORTS)/5_1_grt_tree_report.txt
tree-report-final: $(TREE_REPORTS)/6_final_tree_report.txt

# One session a corner
# A session reads exactly one corner's Liberty, so the three run apart and can run side by side under make -j.
define TREE_CORNER_RULE
$(TREE_REPORTS)/$(1)_tree_$(2).tsv: $(BUILD)/$(1).odb $(3) $(TREE_CHAINS) $(TREE_SCRIPTS)
	@mkdir -p $(TREE_REPORTS) $(TREE_LOGS)
	@echo "tree report: $(1) at $(2), log in $(TREE_LOGS)/$(1)_tree_$(2).log"
	@TREE_STAGE=$(1) TREE_CORNER=$(2) TREE_OUTPUT=$$@ TREE_CHAINS=$(TREE_CHAINS) \
	  $(OPENROAD_RUN) $(FLOW_DIR)/clock_tree_report.tcl > $(TREE_LOGS)/$(1)_tree_$(2).log 2>&1 \
	  || { grep -E '^(tree report|Error|\[ERROR)' $(TREE_LOGS)/$(1)_tree_$(2).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "tree report: FAIL, the $(2) session of $(1) wrote no $$@"; exit 1; }
endef
$(foreach corner,$(TREE_CORNERS),$(eval $(call TREE_CORNER_RULE,4_cts,$(corner),)))
$(foreach corner,$(TREE_CORNERS),$(eval $(call TREE_CORNER_RULE,5_1_grt,$(corner),)))
$(foreach corner,$(TREE_CORNERS),$(eval $(call TREE_CORNER_RULE,6_final,$(corner),$(BUILD)/6_final.spef)))

# Merge the corners into the table
# A missed target is printed as missed and leaves the status at zero. A figure that cannot be computed fails.
$(TREE_REPORTS)/%_tree_report.txt: $(foreach corner,$(TREE_CORNERS),$(TREE_REPORTS)/%_tree_$(corner).tsv) \
  scripts/clock_tree_report.py
	$(TREE_MERGE) $* --ss $(TREE_REPORTS)/$*_tree_SS.tsv --tt $(TREE_REPORTS)/$*_tree_TT.tsv \
	  --ff $(TREE_REPORTS)/$*_tree_FF.tsv --text $@ --json $(TREE_REPORTS)/$*_tree_report.json

# Feed the merge broken corner files and a TT session a chain report one flop long
# Each copy must fail with its own message, so a failure for another reason fails this target.
TREE_BAD = $(TREE_REPORTS)/tree_report_bad
tree-report-bad-input: $(TREE_REPORTS)/4_cts_tree_report.txt tests/flow/break_tree_report.py
	@for fault in missing_corner cut_short no_arrival empty_branch wrong_corner; do \
	  out=$(TREE_BAD)/$$fault; \
	  echo "tree report: merge of the $$fault copy, which must fail"; \
	  $(PYTHON) tests/flow/break_tree_report.py $$fault --reports $(TREE_REPORTS) --out $$out || exit 1; \
	  status=0; $(TREE_MERGE) 4_cts --ss $$out/4_cts_tree_SS.tsv --tt $$out/4_cts_tree_TT.tsv \
	    --ff $$out/4_cts_tree_FF.tsv --text $$out/report.txt --json $$out/report.json > $$out/merge.log 2>&1 \
	    || status=$$?; \
	  cat $$out/merge.log; \
	  if [ $$status -ne 1 ] || ! grep -E -q -f $$out/expected $$out/merge.log || [ -e $$out/report.txt ]; then \
	    echo "tree report: FAIL, the $$fault copy was not rejected for its fault (status $$status)"; exit 1; fi; \
	done
	@out=$(TREE_BAD)/chain_length; \
	$(PYTHON) tests/flow/break_tree_report.py chain_length --reports $(TREE_REPORTS) --chains $(TREE_CHAINS) \
	  --out $$out || exit 1; \
	echo "tree report: TT session of 4_cts on the chain_length copy, which must fail"; \
	status=0; TREE_STAGE=4_cts TREE_CORNER=TT TREE_OUTPUT=$$out/4_cts_tree_TT.tsv TREE_CHAINS=$$out/chains.txt \
	  $(OPENROAD_RUN) $(FLOW_DIR)/clock_tree_report.tcl > $$out/session.log 2>&1 || status=$$?; \
	grep -E '^(tree report|Error)' $$out/session.log; \
	if [ $$status -eq 0 ] || ! grep -E -q -f $$out/expected $$out/session.log || [ -e $$out/4_cts_tree_TT.tsv ]; then \
	  echo "tree report: FAIL, the chain_length copy was not rejected for its fault (status $$status)"; exit 1; fi
	@echo "tree report: every broken copy was rejected"
