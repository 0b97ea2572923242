# KIT-UPDATE WHAT-IF
# A routed database is timed twice, with the kit's extraction rules and with the update's, one corner and one mode a
# session, and its clk_core tree is measured on both SPEFs. The figures are a measurement, so a miss against a
# limit does not fail the target; a session that does not finish does.
WHATIF_DB ?= $(FLOW_BUILD)/6_final.odb
WHATIF_DIR ?= $(FLOW_BUILD)/whatif
WHATIF_KIT_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
WHATIF_UPDATE_RULES = $(FLOW_ROOT)/build/kitupdate/rcx_patterns.rules
WHATIF_RUN = $(FLOW_BACKEND_ORFS) run FLOW_CHECK_DB=$(WHATIF_DB) RUN_SCRIPT=$(FLOW_DIR)/scripts/kit_whatif.tcl \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(FLOW_TYP_SRAM_LIB)'

.PHONY: kit-whatif whatif-kit whatif-update

kit-whatif: whatif-kit whatif-update
	$(MAKE) --no-print-directory barred-listing BARRED_DB=$(WHATIF_DB) BARRED_LISTING=$(WHATIF_DIR)/barred_listing.txt
	$(BARRED_JUDGE) --listing $(WHATIF_DIR)/barred_listing.txt --pending $(WHATIF_DIR)/barred.pending \
	  > $(WHATIF_DIR)/barred.rpt; grep -q "^BARRED-CELLS \(PASS\|FAIL\)" $(WHATIF_DIR)/barred.rpt
	$(FLOW_PYTHON) $(FLOW_DIR)/scripts/whatif_summary.py --dir $(WHATIF_DIR) --database $(WHATIF_DB) \
	  --barred $(WHATIF_DIR)/barred.rpt > $(WHATIF_DIR)/whatif.rpt
	cat $(WHATIF_DIR)/whatif.rpt

whatif-kit whatif-update: whatif-%: kit-update $(FLOW_TYP_SRAM_LIB) $(FLOW_FAST_SRAM_LIB)
	mkdir -p $(WHATIF_DIR)
	rm -f $(WHATIF_DIR)/$*.spef $(WHATIF_DIR)/$*_*.txt $(WHATIF_DIR)/$*_clock_tree.*
	for session in func:slow func:typical func:fast shift:slow shift:typical shift:fast; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  $(WHATIF_RUN) WHATIF_RULES=$(if $(filter kit,$*),$(WHATIF_KIT_RULES),$(WHATIF_UPDATE_RULES)) \
	    WHATIF_SPEF=$(WHATIF_DIR)/$*.spef WHATIF_CORNER=$$corner SIGNOFF_MODE=$$mode \
	    WHATIF_REPORT=$(WHATIF_DIR)/$*_$${mode}_$$corner.txt RUN_LOG_NAME_STEM=whatif_$*_$${mode}_$$corner \
	    > /dev/null || exit 1; \
	done
	$(MAKE) --no-print-directory clock-tree-arrivals CLOCK_TREE_DB=$(WHATIF_DB) CLOCK_TREE_SPEF=$(WHATIF_DIR)/$*.spef \
	  CLOCK_TREE_ARRIVALS=$(WHATIF_DIR)/$*_clock_tree_arrivals.txt
	$(CLOCK_TREE_JUDGE) --arrivals $(WHATIF_DIR)/$*_clock_tree_arrivals.txt \
	  --max-insertion-ps $(CLOCK_TREE_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_TREE_MAX_SKEW_PS) \
	  --report $(WHATIF_DIR)/$*_clock_tree.rpt --pending $(WHATIF_DIR)/$*_clock_tree.pending \
	  > $(WHATIF_DIR)/$*_clock_tree.txt; \
	grep -q "^FIGURE clock_insertion_ps" $(WHATIF_DIR)/$*_clock_tree.txt
