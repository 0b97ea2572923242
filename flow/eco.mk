# KIT-UPDATE ECO
# The update goes in on a copy of the frozen routed database (5_route.odb, after the hold ECO and before fill) in a
# build folder of its own. The frozen flow and its stamps stay as they are. Every session times with the update's
# extraction rules, and the finishing steps fill, extract and stream the ECO database with the update's rules and
# layer RC.
ECO_BUILD ?= $(FLOW_ROOT)/build/eco
ECO_FROZEN_BUILD ?= $(FLOW_BUILD)
ECO_STAMP = $(FLOW_PYTHON) $(FLOW_DIR)/scripts/stage_stamp.py --stamps $(ECO_BUILD)/stamps --config $(FLOW_DIR)/config.mk
ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(ECO_BUILD) \
  RESULTS_DIR=$(ECO_BUILD) \
  LOG_DIR=$(ECO_BUILD)/logs \
  REPORTS_DIR=$(ECO_BUILD)/reports \
  OBJECTS_DIR=$(ECO_BUILD)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  LAYER_PARASITICS_FILE=$(KIT_UPDATE_DIR)/setRC.tcl \
  RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
  $(FLOW_ORFS_ARGS)
ECO_HOLD_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_hold.tcl ECO_INPUT_DB=$(ECO_BUILD)/eco_clock.odb \
  ECO_SDC=$(FLOW_DIR)/constraints/compositor.sdc ECO_SPEF_IN=$(ECO_BUILD)/eco_update.spef \
  ECO_HOLD_MARGIN_PS=$(KIT_ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(KIT_ECO_SETUP_MARGIN_PS) \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(ECO_BUILD)/objects/fakeram_256x128_typ.lib'
ECO_REPORTS = $(ECO_BUILD)/reports/kit_eco

# Margins of the ECO's repair. Hold inside the block has read 4 to 6 ps worse in flat chip timing, so the ECO aims at
# 7 ps at every corner, above the +6.4 ps of release 1.1's ECO database that release 1.2 keeps; setup is repaired to 12 ps at the slow corner and no
# swap may leave less than 5 ps. Release 1.0's ECO database signed off at +10.9 ps; with a 10 ps target, release-3's
# ended at +10.5 ps after 8 swaps.
KIT_ECO_SETUP_TARGET_PS = 12
KIT_ECO_SETUP_MARGIN_PS = 5
KIT_ECO_HOLD_MARGIN_PS = 7
# Clock gates whose registers arrive later than this are made SLVT (own clock-tree check limit 350 ps), and the
# drivers of pins over this slew at the fast or the slow corner are made faster (limit 320 ps). A driver listed twice
# keeps its first swap.
KIT_ECO_CLOCK_LATEST_PS = 335
KIT_ECO_SLEW_TARGET_PS = 310
# SPLIT OF SLEW-LIMITED NETS (off)
# A net whose pins stay over that slew after the barred cells are replaced can be split: its far sinks move to a new
# buffer of this kind, on the place of filler cells, and the block is routed again in detail from its guides in a
# session of its own (scripts/eco_split.tcl, scripts/eco_route.tcl); short path ends that the GDS merge would join
# are then removed (scripts/wire_ends.py). Release 1.0 needed it for one test-enable net of the return FIFO's clone
# gates (run eco-6), and its detailed route rewired 36,737 nets. The frozen flow now drives every clone group's
# enable and test enable from buffers of its own, so the ECO swaps flavours only and keeps every frozen wire. The
# split stays here as a fallback for a database with a pin over the slew target.
KIT_ECO_SPLIT = 0
KIT_ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L
KIT_ECO_DROUTE_END_ITER = 64
ifeq ($(KIT_ECO_SPLIT),1)
ECO_SPLIT_ARGS = ECO_SDC=$(FLOW_DIR)/constraints/compositor.sdc ECO_SPEF=$(ECO_BUILD)/eco_split.spef \
  ECO_SLEW_TARGET_PS=$(KIT_ECO_SLEW_TARGET_PS) ECO_SPLIT_BUFFER=$(KIT_ECO_SPLIT_BUFFER) \
  ECO_DROUTE_END_ITER=$(KIT_ECO_DROUTE_END_ITER) ECO_DRC_REPORT=$(ECO_REPORTS)_split_drc.rpt \
  ECO_ANTENNA_REPORT=$(ECO_REPORTS)_split_antenna.rpt ECO_REPORT=$(ECO_REPORTS)_split.rpt
ECO_SPLIT_STEP = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_split.tcl RUN_LOG_NAME_STEM=7_1_eco_split \
  ECO_INPUT_DB=$(ECO_BUILD)/eco_start.odb ECO_OUTPUT_DB=$(ECO_BUILD)/eco_unrouted.odb $(ECO_SPLIT_ARGS) && \
  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=7_1_eco_route \
  ECO_INPUT_DB=$(ECO_BUILD)/eco_unrouted.odb ECO_OUTPUT_DB=$(ECO_BUILD)/eco_split.odb $(ECO_SPLIT_ARGS)
ECO_WIRE_ENDS_STEP = $(CHECKS_OPENROAD_PYTHON) $(FLOW_DIR)/scripts/wire_ends.py $(ECO_BUILD)/eco_applied.odb \
  $(ECO_BUILD)/5_route.odb $(ECO_REPORTS)_wire_ends.rpt > $(ECO_BUILD)/logs/7_9_eco_wire_ends.log 2>&1
else
ECO_SPLIT_STEP = cp $(ECO_BUILD)/eco_start.odb $(ECO_BUILD)/eco_split.odb
ECO_WIRE_ENDS_STEP = cp $(ECO_BUILD)/eco_applied.odb $(ECO_BUILD)/5_route.odb
endif

KIT_ECO_INPUTS = --files $(ECO_FROZEN_BUILD)/5_route.odb $(ECO_FROZEN_BUILD)/5_route.sdc \
  $(KIT_UPDATE_OUTPUTS) $(FLOW_DIR)/constraints/compositor.sdc $(FLOW_DIR)/eco.mk $(FLOW_DIR)/scripts/eco_setup.tcl \
  $(FLOW_DIR)/scripts/eco_hold.tcl $(FLOW_DIR)/scripts/eco_apply.tcl $(FLOW_DIR)/scripts/eco_barred.tcl \
  $(FLOW_DIR)/scripts/eco_split.tcl $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/route_layers.tcl \
  $(FLOW_DIR)/scripts/wire_ends.py \
  --text $(KIT_ECO_SPLIT) --sections FINISHING

.PHONY: kit-eco kit-eco-finish

kit-eco: kit-update
	@$(ECO_STAMP) check kit_eco $(ECO_BUILD)/5_route.odb $(KIT_ECO_INPUTS); status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "kit_eco: inputs unchanged, keeping $(ECO_BUILD)/5_route.odb"; \
	elif [ $$status -ne 1 ]; then \
	  exit $$status; \
	else \
	  find $(ECO_BUILD) -mindepth 1 -maxdepth 1 ! -name stamps -exec rm -rf {} + && \
	  mkdir -p $(ECO_BUILD)/objects $(ECO_BUILD)/reports $(ECO_BUILD)/logs && \
	  cp $(ECO_FROZEN_BUILD)/5_route.sdc $(ECO_BUILD)/5_route.sdc && \
	  cp -r $(ECO_FROZEN_BUILD)/objects/. $(ECO_BUILD)/objects/ && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_barred.tcl RUN_LOG_NAME_STEM=7_1_eco_barred \
	    ECO_INPUT_DB=$(ECO_FROZEN_BUILD)/5_route.odb ECO_OUTPUT_DB=$(ECO_BUILD)/eco_start.odb \
	    BARRED_CELLS=$(KIT_UPDATE_DIR)/barred_cells.txt ECO_REPORT=$(ECO_REPORTS)_barred.rpt && \
	  $(ECO_SPLIT_STEP) && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=7_2_eco_clock ECO_STEP=clock \
	    ECO_INPUT_DB=$(ECO_BUILD)/eco_split.odb ECO_SDC=$(FLOW_DIR)/constraints/compositor.sdc \
	    ECO_SPEF=$(ECO_BUILD)/eco_update.spef ECO_CLOCK_LATEST_PS=$(KIT_ECO_CLOCK_LATEST_PS) \
	    ECO_SWAPS=$(ECO_REPORTS)_clock_swaps.txt ECO_REPORT=$(ECO_REPORTS)_clock.rpt && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=7_3_eco_slew_fast ECO_STEP=slew \
	    ECO_SLEW_CORNER=fast ECO_INPUT_DB=$(ECO_BUILD)/eco_split.odb ECO_SDC=$(FLOW_DIR)/constraints/compositor.sdc \
	    ECO_SPEF=$(ECO_BUILD)/eco_update.spef ECO_SLEW_TARGET_PS=$(KIT_ECO_SLEW_TARGET_PS) \
	    ECO_SWAPS=$(ECO_REPORTS)_slew_fast_swaps.txt ECO_REPORT=$(ECO_REPORTS)_slew_fast.rpt && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=7_3_eco_slew_slow ECO_STEP=slew \
	    ECO_SLEW_CORNER=slow ECO_INPUT_DB=$(ECO_BUILD)/eco_split.odb ECO_SDC=$(FLOW_DIR)/constraints/compositor.sdc \
	    ECO_SPEF=$(ECO_BUILD)/eco_update.spef ECO_SLEW_TARGET_PS=$(KIT_ECO_SLEW_TARGET_PS) \
	    ECO_SWAPS=$(ECO_REPORTS)_slew_slow_swaps.txt ECO_REPORT=$(ECO_REPORTS)_slew_slow.rpt && \
	  awk '!seen[$$1]++' $(ECO_REPORTS)_clock_swaps.txt $(ECO_REPORTS)_slew_fast_swaps.txt \
	    $(ECO_REPORTS)_slew_slow_swaps.txt > $(ECO_REPORTS)_first_swaps.txt && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=7_3_eco_first_apply \
	    ECO_INPUT_DB=$(ECO_BUILD)/eco_split.odb ECO_OUTPUT_DB=$(ECO_BUILD)/eco_clock.odb \
	    ECO_SWAPS=$(ECO_REPORTS)_first_swaps.txt && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=7_4_eco_setup ECO_STEP=setup \
	    ECO_INPUT_DB=$(ECO_BUILD)/eco_clock.odb ECO_SDC=$(FLOW_DIR)/constraints/compositor.sdc \
	    ECO_SPEF=$(ECO_BUILD)/eco_update.spef ECO_SETUP_TARGET_PS=$(KIT_ECO_SETUP_TARGET_PS) \
	    ECO_SWAPS=$(ECO_REPORTS)_setup_swaps.txt ECO_REPORT=$(ECO_REPORTS)_setup.rpt && \
	  $(ECO_HOLD_RUN) RUN_LOG_NAME_STEM=7_5_eco_fast ECO_CORNER=fast ECO_SWAPS_IN=$(ECO_REPORTS)_setup_swaps.txt \
	    ECO_SWAPS=$(ECO_REPORTS)_fast_swaps.txt ECO_REPORT=$(ECO_REPORTS)_fast.rpt && \
	  $(ECO_HOLD_RUN) RUN_LOG_NAME_STEM=7_6_eco_typical ECO_CORNER=typical ECO_SWAPS_IN=$(ECO_REPORTS)_fast_swaps.txt \
	    ECO_SWAPS=$(ECO_REPORTS)_typical_swaps.txt ECO_REPORT=$(ECO_REPORTS)_typical.rpt && \
	  $(ECO_HOLD_RUN) RUN_LOG_NAME_STEM=7_7_eco_slow ECO_CORNER=slow ECO_SWAPS_IN=$(ECO_REPORTS)_typical_swaps.txt \
	    ECO_SWAPS=$(ECO_REPORTS)_swaps.txt ECO_REPORT=$(ECO_REPORTS)_slow.rpt && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=7_8_eco_apply \
	    ECO_INPUT_DB=$(ECO_BUILD)/eco_clock.odb ECO_OUTPUT_DB=$(ECO_BUILD)/eco_applied.odb \
	    ECO_SWAPS=$(ECO_REPORTS)_swaps.txt && \
	  $(ECO_WIRE_ENDS_STEP) && \
	  $(ECO_STAMP) write kit_eco; \
	fi

$(ECO_BUILD)/objects/fakeram_256x128_typ.lib: kit-eco

kit-eco-finish: kit-eco
	@$(ECO_STAMP) check kit_eco_finish $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds --after kit_eco \
	  --sections FINISHING; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "kit_eco_finish: inputs unchanged, keeping $(ECO_BUILD)/6_final.odb"; \
	elif [ $$status -eq 1 ]; then \
	  $(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  if grep -q "Joining path" $(ECO_BUILD)/logs/6_1_merge.log; then \
	    echo "kit_eco_finish: the GDS merge joined paths, so the GDS differs from the database:"; \
	    grep "Joining path" $(ECO_BUILD)/logs/6_1_merge.log; exit 1; \
	  fi && \
	  $(ECO_STAMP) write kit_eco_finish; \
	else \
	  exit $$status; \
	fi

# ECO OWN CHECKS
# The barred-cell count, the clock-tree check and the SLVT share on the ECO database, each keeping its own row in the
# pending list while it misses. Every check runs even when one before it misses; the target then fails.
.PHONY: kit-eco-checks

kit-eco-checks: kit-eco-finish
	status=0; \
	$(MAKE) -j1 --no-print-directory barred-count BARRED_DB=$(ECO_BUILD)/6_final.odb \
	  BARRED_LISTING=$(ECO_BUILD)/reports/barred_listing.txt || status=1; \
	$(MAKE) -j1 --no-print-directory barred-count-selftest BARRED_DB=$(ECO_BUILD)/6_final.odb || status=1; \
	$(MAKE) -j1 --no-print-directory clock-tree-arrivals CLOCK_TREE_DB=$(ECO_BUILD)/6_final.odb \
	  CLOCK_TREE_SPEF=$(ECO_BUILD)/6_final.spef CLOCK_TREE_ARRIVALS=$(ECO_BUILD)/reports/clock_tree_arrivals.txt \
	  CLOCK_TREE_LOG_STEM=clock_tree_check_eco && \
	$(CLOCK_TREE_JUDGE) --arrivals $(ECO_BUILD)/reports/clock_tree_arrivals.txt \
	  --max-insertion-ps $(CLOCK_TREE_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_TREE_MAX_SKEW_PS) \
	  --report $(ECO_BUILD)/reports/clock_tree.rpt --pending $(PENDING_FILE) --pending-key eco-clock-tree || status=1; \
	$(CHECKS_OPENROAD_PYTHON) $(CHECKS_DIR)/vt_share.py $(ECO_BUILD)/6_final.odb --pending $(PENDING_FILE) \
	  --pending-key eco-vt-share || status=1; \
	$(MAKE) -j1 --no-print-directory spare-check SPARE_CHECK_DB=$(ECO_BUILD)/6_final.odb SPARE_CHECK_KEY=eco-spare-cells \
	  || status=1; \
	exit $$status
