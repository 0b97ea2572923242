# IMPLEMENTATION FACTS
# Figures of one routed database that the sign-off does not give, read beside the power table of its sign-off run.
# Nothing is judged. The facts are removed first, so that a session that does not run leaves nothing to report.
IMPL_FACTS_DB ?= $(FLOW_BUILD)/6_final.odb
IMPL_FACTS_SPEF ?= $(FLOW_BUILD)/6_final.spef
IMPL_FACTS_POWER_TSV ?= $(FLOW_ROOT)/build/signoff/compositor/power/instances.tsv
IMPL_FACTS_SIGNOFF_REPORT ?= $(FLOW_ROOT)/build/signoff/compositor/report.json
IMPL_FACTS_OUT ?= $(FLOW_BUILD)/reports/impl_facts
IMPL_FACTS_RUN = $(FLOW_BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/impl_facts.tcl FLOW_CHECK_DB=$(IMPL_FACTS_DB) \
  IMPL_FACTS_SPEF=$(IMPL_FACTS_SPEF)

.PHONY: impl-facts impl-facts-eco impl-facts-meco

# One corner a session, because with both corners loaded the timer mixes their delays.
impl-facts: $(FLOW_FAST_SRAM_LIB)
	@for file in $(IMPL_FACTS_DB) $(IMPL_FACTS_SPEF) $(IMPL_FACTS_POWER_TSV) $(IMPL_FACTS_SIGNOFF_REPORT); do \
	  test -f $$file || { echo "IMPL-FACTS FAIL: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(IMPL_FACTS_OUT)
	rm -f $(addprefix $(IMPL_FACTS_OUT)/,database.txt slow.txt fast.txt impl_facts.txt impl_facts.json)
	$(IMPL_FACTS_RUN) RUN_LOG_NAME_STEM=impl_facts_database IMPL_FACTS_FILE=$(IMPL_FACTS_OUT)/database.txt > /dev/null
	for corner in slow fast; do \
	  $(IMPL_FACTS_RUN) RUN_LOG_NAME_STEM=impl_facts_$$corner IMPL_FACTS_CORNER=$$corner \
	    IMPL_FACTS_FILE=$(IMPL_FACTS_OUT)/$$corner.txt > /dev/null || exit 1; \
	done
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/impl_facts.py --database $(IMPL_FACTS_OUT)/database.txt \
	  --slow $(IMPL_FACTS_OUT)/slow.txt --fast $(IMPL_FACTS_OUT)/fast.txt --power $(IMPL_FACTS_POWER_TSV) \
	  --signoff-report $(IMPL_FACTS_SIGNOFF_REPORT) --report $(IMPL_FACTS_OUT)/impl_facts.txt \
	  --json $(IMPL_FACTS_OUT)/impl_facts.json

# The kit-update ECO's database, beside its own sign-off run.
impl-facts-eco:
	$(MAKE) --no-print-directory impl-facts IMPL_FACTS_DB=$(ECO_BUILD)/6_final.odb IMPL_FACTS_SPEF=$(ECO_BUILD)/6_final.spef \
	  IMPL_FACTS_POWER_TSV=$(FLOW_ROOT)/build/signoff/compositor_eco/power/instances.tsv \
	  IMPL_FACTS_SIGNOFF_REPORT=$(FLOW_ROOT)/build/signoff/compositor_eco/report.json \
	  IMPL_FACTS_OUT=$(ECO_BUILD)/reports/impl_facts

# The metal-only ECO's database, beside its own sign-off run.
impl-facts-meco:
	$(MAKE) --no-print-directory impl-facts IMPL_FACTS_DB=$(MECO_BUILD)/6_final.odb IMPL_FACTS_SPEF=$(MECO_BUILD)/6_final.spef \
	  IMPL_FACTS_POWER_TSV=$(FLOW_ROOT)/build/signoff/compositor_meco/power/instances.tsv \
	  IMPL_FACTS_SIGNOFF_REPORT=$(FLOW_ROOT)/build/signoff/compositor_meco/report.json \
	  IMPL_FACTS_OUT=$(MECO_BUILD)/reports/impl_facts
