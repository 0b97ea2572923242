# KIT UPDATE
# The barred cells, setRC.tcl and OpenRCX rules of the update are derived from the installed kit into
# build/kitupdate. They are derived again when the script or a kit file it reads changes.
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR = $(FLOW_ROOT)/build/kitupdate
KIT_UPDATE_OUTPUTS = $(addprefix $(KIT_UPDATE_DIR)/,barred_cells.txt setRC.tcl rcx_patterns.rules kit_update.txt)
KIT_UPDATE = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/kit_update.py --platform $(KIT_PLATFORM)
KIT_SOURCES = $(FLOW_ROOT)/scripts/kit_update.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
  $(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/*_TT_*.lib $(KIT_PLATFORM)/lib/NLDM/*_TT_*.lib.gz))
KIT_STAMP = $(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/stage_stamp.py --stamps $(KIT_UPDATE_DIR)/stamps \
  --config $(FLOW_ROOT)/flow/config.mk

.PHONY: kit-update kit-update-selftest barred-listing barred-count barred-count-selftest

kit-update:
	@$(KIT_STAMP) check kit_update $(KIT_UPDATE_OUTPUTS) --files $(KIT_SOURCES); status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "kit_update: inputs unchanged, keeping $(KIT_UPDATE_DIR)"; \
	elif [ $$status -eq 1 ]; then \
	  $(KIT_UPDATE) --output $(KIT_UPDATE_DIR) && $(KIT_STAMP) write kit_update; \
	else \
	  exit $$status; \
	fi

# Each bad input must stop the script with its own message and leave no derived file behind. The platform without
# SLVT links the kit's other TT libraries.
KIT_SELFTEST_DIR = $(KIT_UPDATE_DIR)/selftest

kit-update-selftest:
	rm -rf $(KIT_SELFTEST_DIR) && mkdir -p $(KIT_SELFTEST_DIR)/no_slvt/lib/NLDM
	grep -v -- '-layer M3 ' $(KIT_PLATFORM)/setRC.tcl > $(KIT_SELFTEST_DIR)/no_m3.tcl
	! $(KIT_UPDATE) --set-rc $(KIT_SELFTEST_DIR)/no_m3.tcl --output $(KIT_SELFTEST_DIR)/no_m3 \
	  > $(KIT_SELFTEST_DIR)/no_m3.txt
	grep -q "^KIT-UPDATE FAIL: .*no_m3.tcl: no set_layer_rc capacitance for M3$$" $(KIT_SELFTEST_DIR)/no_m3.txt
	awk '/^Metal /{skip = ($$2 == 6)} !skip' $(KIT_PLATFORM)/rcx_patterns.rules > $(KIT_SELFTEST_DIR)/no_metal6.rules
	! $(KIT_UPDATE) --rules $(KIT_SELFTEST_DIR)/no_metal6.rules --output $(KIT_SELFTEST_DIR)/no_metal6 \
	  > $(KIT_SELFTEST_DIR)/no_metal6.txt
	grep -q "^KIT-UPDATE FAIL: .*no_metal6.rules: no capacitance for Metal 6$$" $(KIT_SELFTEST_DIR)/no_metal6.txt
	awk '!done && seen && /^0.018 /{$$0 = $$0 " 0"; done = 1} /^Metal 2 OVER 1$$/{seen = 1} 1' \
	  $(KIT_PLATFORM)/rcx_patterns.rules > $(KIT_SELFTEST_DIR)/wide_row.rules
	! $(KIT_UPDATE) --rules $(KIT_SELFTEST_DIR)/wide_row.rules --output $(KIT_SELFTEST_DIR)/wide_row \
	  > $(KIT_SELFTEST_DIR)/wide_row.txt
	grep -q "^KIT-UPDATE FAIL: .*wide_row.rules: line [0-9]*: 5 columns where 4 are expected" \
	  $(KIT_SELFTEST_DIR)/wide_row.txt
	ln -s $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_SELFTEST_DIR)/no_slvt
	find $(KIT_PLATFORM)/lib/NLDM -name '*_TT_*' ! -name '*_SLVT_*' \
	  -exec ln -s {} $(KIT_SELFTEST_DIR)/no_slvt/lib/NLDM \;
	! $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/kit_update.py --platform $(KIT_SELFTEST_DIR)/no_slvt \
	  --output $(KIT_SELFTEST_DIR)/no_slvt_out > $(KIT_SELFTEST_DIR)/no_slvt.txt
	grep -q "^KIT-UPDATE FAIL: no TT Liberty for AO SLVT, INVBUF SLVT, OA SLVT, SEQ SLVT, SIMPLE SLVT under " \
	  $(KIT_SELFTEST_DIR)/no_slvt.txt
	for case in no_m3 no_metal6 wide_row no_slvt_out; do \
	  test -z "$$(ls -A $(KIT_SELFTEST_DIR)/$$case)" || exit 1; \
	done
	@echo "kit-update-selftest: the script stops on a setRC.tcl without M3, rules without Metal 6, a row of five" \
	  "columns and a kit without SLVT libraries"

# BARRED CELLS
# Counts the instances of BARRED_DB whose master the update bars. The listing is removed first, so that a count that
# does not run leaves nothing to judge. One thread is enough to walk the instances.
BARRED_DB ?= $(FLOW_BUILD)/6_final.odb
BARRED_LISTING = $(KIT_UPDATE_DIR)/barred_listing.txt
BARRED_RUN = $(FLOW_BACKEND_ORFS) run NUM_CORES=1 BARRED_CELLS=$(KIT_UPDATE_DIR)/barred_cells.txt
BARRED_JUDGE = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/barred_count.py --barred-cells $(KIT_UPDATE_DIR)/barred_cells.txt

barred-listing: kit-update
	rm -f $(BARRED_LISTING)
	$(BARRED_RUN) FLOW_CHECK_DB=$(BARRED_DB) BARRED_LISTING=$(BARRED_LISTING) \
	  RUN_SCRIPT=$(FLOW_ROOT)/scripts/barred_count.tcl RUN_LOG_NAME_STEM=barred_count > /dev/null

BARRED_PENDING_KEY ?= barred-cells

barred-count: barred-listing
	$(BARRED_JUDGE) --listing $(BARRED_LISTING) --report $(KIT_UPDATE_DIR)/barred_count.rpt --pending $(PENDING_FILE) \
	  --pending-key $(BARRED_PENDING_KEY)

# The copy of BARRED_DB has one instance swapped to a barred twin. The judge must fail on it and list that instance,
# and must fail on a missing listing and on one cut short.
BARRED_SELFTEST_DIR = $(KIT_UPDATE_DIR)/barred_selftest

barred-count-selftest: kit-update
	rm -rf $(BARRED_SELFTEST_DIR) && mkdir -p $(BARRED_SELFTEST_DIR)
	$(BARRED_RUN) FLOW_CHECK_DB=$(BARRED_DB) BARRED_PLANTED_DB=$(BARRED_SELFTEST_DIR)/planted.odb \
	  BARRED_PLANTED=$(BARRED_SELFTEST_DIR)/planted.txt RUN_SCRIPT=$(FLOW_ROOT)/scripts/barred_plant.tcl \
	  RUN_LOG_NAME_STEM=barred_plant > /dev/null
	$(BARRED_RUN) FLOW_CHECK_DB=$(BARRED_SELFTEST_DIR)/planted.odb BARRED_LISTING=$(BARRED_SELFTEST_DIR)/listing.txt \
	  RUN_SCRIPT=$(FLOW_ROOT)/scripts/barred_count.tcl RUN_LOG_NAME_STEM=barred_count_planted > /dev/null
	! $(BARRED_JUDGE) --listing $(BARRED_SELFTEST_DIR)/listing.txt \
	  --pending $(BARRED_SELFTEST_DIR)/planted.pending > $(BARRED_SELFTEST_DIR)/planted_result.txt
	grep -qxF "$$(cat $(BARRED_SELFTEST_DIR)/planted.txt)" $(BARRED_SELFTEST_DIR)/listing.txt
	grep -q "^BARRED-CELLS FAIL: [0-9]* barred instances\\? in planted.odb" $(BARRED_SELFTEST_DIR)/planted_result.txt
	grep -q "^barred-cells  *[0-9]* barred instances\\? in planted.odb" $(BARRED_SELFTEST_DIR)/planted.pending
	! $(BARRED_JUDGE) --listing $(BARRED_SELFTEST_DIR)/absent.txt > $(BARRED_SELFTEST_DIR)/absent_result.txt
	grep -q "^BARRED-CELLS FAIL: cannot read the listing" $(BARRED_SELFTEST_DIR)/absent_result.txt
	head -n 3 $(BARRED_SELFTEST_DIR)/listing.txt > $(BARRED_SELFTEST_DIR)/cut.txt
	! $(BARRED_JUDGE) --listing $(BARRED_SELFTEST_DIR)/cut.txt > $(BARRED_SELFTEST_DIR)/cut_result.txt
	grep -q "^BARRED-CELLS FAIL: the listing ends without its end line" $(BARRED_SELFTEST_DIR)/cut_result.txt
	@echo "barred-count-selftest: the count fails the planted $$(cut -d ' ' -f 2 $(BARRED_SELFTEST_DIR)/planted.txt)," \
	  "a missing listing and a listing cut short"
