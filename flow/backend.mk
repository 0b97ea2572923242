# STAGE COMMAND
# From the clock tree on, the HB delay cells are free for hold repair, so these stages take the shorter bar list.
FLOW_BACKEND_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  RESULTS_DIR=$(FLOW_BUILD) \
  LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(FLOW_ORFS_ARGS)

# $(1) stamp, $(2) outputs, $(3) stamp inputs, $(4) ORFS targets, $(5) ORFS clean target, $(6) variables for ORFS
define FLOW_BACKEND_STAGE
	@$(FLOW_STAMP) check $(1) $(2) $(3); status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "$(1): inputs unchanged, keeping $(2)"; \
	elif [ $$status -eq 1 ]; then \
	  $(if $(5),$(FLOW_BACKEND_ORFS) $(5) && )$(FLOW_BACKEND_ORFS) $(4) $(6) && $(FLOW_STAMP) write $(1); \
	else \
	  exit $$status; \
	fi
endef

# STAGE INPUTS
FLOW_CTS_INPUTS = --after place --sections "CLOCK TREE" --files $(FLOW_DIR)/constraints/compositor.sdc \
  $(FLOW_DIR)/scripts/cts_trunk.tcl $(FLOW_DIR)/scripts/cts_post.tcl $(FLOW_DIR)/scripts/clock_common.tcl --text "$(FLOW_DONT_USE)" "$(FLOW_ORFS_ARGS)"
FLOW_GLOBAL_ROUTE_INPUTS = --after cts --sections ROUTING --files $(FLOW_DIR)/scripts/route_layers.tcl \
  $(FLOW_DIR)/scripts/grt_post.tcl $(FLOW_DIR)/scripts/clock_common.tcl $(FLOW_DIR)/scripts/clock_detour.tcl \
  $(FLOW_DIR)/scripts/scan_restitch.tcl \
  $(FLOW_DIR)/scripts/scan_common.tcl \
  $(FLOW_DIR)/constraints/compositor.sdc
FLOW_ROUTE_INPUTS = --after global_route --sections ROUTING
FLOW_ECO_INPUTS = --after route --sections ECO --files $(FLOW_DIR)/constraints/compositor.sdc $(FLOW_DIR)/scripts/eco_hold.tcl \
  $(FLOW_DIR)/scripts/eco_apply.tcl $(FLOW_DIR)/scripts/eco_setup.tcl --text "$(FLOW_ECO_SETUP_TARGET_PS)"
FLOW_FINISH_INPUTS = --after eco --sections FINISHING

# The clock tree starts from the place stage, which checks every stage before it. FLOW_PLACED= starts it from the
# placed database already in FLOW_BUILD, as a copy of another build folder needs.
FLOW_PLACED ?= place

.PHONY: cts global-route route eco finish route-picture eco-route-picture routed-timing clock-tree-arrivals clock-tree-check clock-tree-check-selftest

# STAGES
cts: $(FLOW_PLACED)
	$(call FLOW_BACKEND_STAGE,cts,$(FLOW_BUILD)/4_cts.odb,$(FLOW_CTS_INPUTS),do-4_1_cts do-4_cts,clean_cts)

global-route: cts
	$(call FLOW_BACKEND_STAGE,global_route,$(FLOW_BUILD)/5_1_grt.odb,$(FLOW_GLOBAL_ROUTE_INPUTS),do-5_1_grt,clean_route)

route: global-route
	$(call FLOW_BACKEND_STAGE,route,$(FLOW_BUILD)/5_route.odb,$(FLOW_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,)

# The hold ECO reads the router's filled database and leaves 5_route.odb, which the finishing steps read. It swaps
# threshold-voltage flavours only, so no wire moves (flow/scripts/eco_hold.tcl).
FLOW_TYP_SRAM_LIB = $(FLOW_BUILD)/objects/fakeram_256x128_typ.lib

$(FLOW_TYP_SRAM_LIB): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
	mkdir -p $(@D)
	sed 's/^library(fakeram_256x128)/library(fakeram_256x128_typ)/' $< > $@

FLOW_ECO_RUN = $(FLOW_BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_hold.tcl \
  ECO_INPUT_DB=$(FLOW_BUILD)/5_3_fillcell.odb ECO_SDC=$(FLOW_DIR)/constraints/compositor.sdc \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(FLOW_TYP_SRAM_LIB)'
FLOW_ECO_SPEF = $(FLOW_BUILD)/5_4_eco.spef
FLOW_ECO_REPORTS = $(FLOW_BUILD)/reports/eco_hold

# The routed database is first repaired for setup at the slow corner by flavour swaps alone, up to this slack: the
# flow's repairs at the tree and at global route end at 0 ps, and release-4's frozen database signed off at +9.9 ps
# against release-2's +15.2 ps. That session extracts, and the hold sessions read its SPEF.
FLOW_ECO_SETUP_TARGET_PS = 15

# One corner a session: setup at slow, then hold at fast, typical and slow, which also takes back swaps that cost
# setup.
eco: route $(FLOW_TYP_SRAM_LIB)
	$(call FLOW_BACKEND_STAGE,eco,$(FLOW_BUILD)/5_route.odb,$(FLOW_ECO_INPUTS),run,,RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_setup.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_setup ECO_STEP=setup ECO_EXTRACT=1 ECO_INPUT_DB=$(FLOW_BUILD)/5_3_fillcell.odb \
	  ECO_SDC=$(FLOW_DIR)/constraints/compositor.sdc ECO_SPEF=$(FLOW_ECO_SPEF) \
	  ECO_SETUP_TARGET_PS=$(FLOW_ECO_SETUP_TARGET_PS) ECO_SWAPS=$(FLOW_ECO_REPORTS)_setup_swaps.txt \
	  ECO_REPORT=$(FLOW_ECO_REPORTS)_setup.rpt && \
	  $(FLOW_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_fast ECO_CORNER=fast ECO_SPEF_IN=$(FLOW_ECO_SPEF) \
	  ECO_SWAPS_IN=$(FLOW_ECO_REPORTS)_setup_swaps.txt \
	  ECO_SWAPS=$(FLOW_ECO_REPORTS)_fast_swaps.txt ECO_REPORT=$(FLOW_ECO_REPORTS)_fast.rpt && \
	  $(FLOW_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_typical ECO_CORNER=typical ECO_SPEF_IN=$(FLOW_ECO_SPEF) \
	  ECO_SWAPS_IN=$(FLOW_ECO_REPORTS)_fast_swaps.txt ECO_SWAPS=$(FLOW_ECO_REPORTS)_typical_swaps.txt \
	  ECO_REPORT=$(FLOW_ECO_REPORTS)_typical.rpt && \
	  $(FLOW_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_slow ECO_CORNER=slow ECO_SPEF_IN=$(FLOW_ECO_SPEF) \
	  ECO_SWAPS_IN=$(FLOW_ECO_REPORTS)_typical_swaps.txt ECO_SWAPS=$(FLOW_BUILD)/reports/eco_swaps.txt \
	  ECO_REPORT=$(FLOW_ECO_REPORTS)_slow.rpt && \
	  $(FLOW_BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
	  ECO_INPUT_DB=$(FLOW_BUILD)/5_3_fillcell.odb ECO_OUTPUT_DB=$(FLOW_BUILD)/5_route.odb \
	  ECO_SWAPS=$(FLOW_BUILD)/reports/eco_swaps.txt)

finish: eco
	$(call FLOW_BACKEND_STAGE,finish,$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds,$(FLOW_FINISH_INPUTS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,clean_finish)

# CLOCK TREE CHECK
# Insertion delay and skew of clk_core at the slow corner, on the routed database with its extracted parasitics.
# The limits are the specification's. The arrivals are removed first, so that a measurement that does not run
# leaves nothing to judge.
CLOCK_TREE_MAX_INSERTION_PS = 350
CLOCK_TREE_MAX_SKEW_PS = 80
CLOCK_TREE_DB ?= $(FLOW_BUILD)/6_final.odb
CLOCK_TREE_SPEF ?= $(FLOW_BUILD)/6_final.spef
CLOCK_TREE_ARRIVALS = $(FLOW_BUILD)/reports/clock_tree_arrivals.txt
CLOCK_TREE_LOG_STEM ?= clock_tree_check
CLOCK_TREE_JUDGE = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/clock_tree_check.py

clock-tree-arrivals:
	rm -f $(CLOCK_TREE_ARRIVALS)
	$(FLOW_BACKEND_ORFS) run FLOW_CHECK_DB=$(CLOCK_TREE_DB) CLOCK_CHECK_SPEF=$(CLOCK_TREE_SPEF) \
	  CLOCK_CHECK_ARRIVALS=$(CLOCK_TREE_ARRIVALS) RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_tree_check.tcl \
	  RUN_LOG_NAME_STEM=$(CLOCK_TREE_LOG_STEM) > /dev/null

clock-tree-check: clock-tree-arrivals
	$(CLOCK_TREE_JUDGE) --arrivals $(CLOCK_TREE_ARRIVALS) --max-insertion-ps $(CLOCK_TREE_MAX_INSERTION_PS) \
	  --max-skew-ps $(CLOCK_TREE_MAX_SKEW_PS) --report $(FLOW_BUILD)/reports/clock_tree.rpt --pending $(PENDING_FILE)

# The judge must fail on the same arrivals under a limit below the figure, on a missing file and on a file cut short.
clock-tree-check-selftest: clock-tree-arrivals
	rm -f $(FLOW_BUILD)/reports/clock_tree_tight.pending
	! $(CLOCK_TREE_JUDGE) --arrivals $(CLOCK_TREE_ARRIVALS) --max-insertion-ps $(CLOCK_TREE_MAX_INSERTION_PS) \
	  --max-skew-ps 1 --pending $(FLOW_BUILD)/reports/clock_tree_tight.pending > $(FLOW_BUILD)/reports/clock_tree_tight.txt
	grep -q "^CLOCK-TREE FAIL: skew .* over the limit of 1 ps" $(FLOW_BUILD)/reports/clock_tree_tight.txt
	grep -q "^clock-tree  .*skew .* over the limit of 1 ps" $(FLOW_BUILD)/reports/clock_tree_tight.pending
	! $(CLOCK_TREE_JUDGE) --arrivals $(FLOW_BUILD)/reports/clock_tree_absent.txt \
	  --max-insertion-ps $(CLOCK_TREE_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_TREE_MAX_SKEW_PS) \
	  > $(FLOW_BUILD)/reports/clock_tree_absent_result.txt
	grep -q "^CLOCK-TREE FAIL: cannot read the arrivals" $(FLOW_BUILD)/reports/clock_tree_absent_result.txt
	head -n 100 $(CLOCK_TREE_ARRIVALS) > $(FLOW_BUILD)/reports/clock_tree_cut.txt
	! $(CLOCK_TREE_JUDGE) --arrivals $(FLOW_BUILD)/reports/clock_tree_cut.txt \
	  --max-insertion-ps $(CLOCK_TREE_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_TREE_MAX_SKEW_PS) \
	  > $(FLOW_BUILD)/reports/clock_tree_cut_result.txt
	grep -q "^CLOCK-TREE FAIL: the arrivals end without their end line" $(FLOW_BUILD)/reports/clock_tree_cut_result.txt
	@echo "clock-tree-check-selftest: the judge fails a tight limit, a missing file and a file cut short"

# PICTURE
# The routed picture is committed under runs/pictures, drawn from the final GDS.
ROUTE_PICTURE_GDS ?= $(FLOW_BUILD)/6_final.gds
ROUTE_PICTURE_OUT ?= $(FLOW_ROOT)/runs/pictures/compositor_route.png
route-picture:
	mkdir -p $(dir $(ROUTE_PICTURE_OUT))
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_DIR)/scripts/route_picture.py -rd gds=$(ROUTE_PICTURE_GDS) \
	  -rd out=$(ROUTE_PICTURE_OUT)

# The kit-update ECO's routed database, drawn the same way.
eco-route-picture:
	$(MAKE) route-picture ROUTE_PICTURE_GDS=$(ECO_BUILD)/6_final.gds \
	  ROUTE_PICTURE_OUT=$(FLOW_ROOT)/runs/pictures/compositor_eco_route.png

# ROUTED TIMING
# The flow's own view of setup and hold on the routed database, one corner a session. The sign-off run judges them.
routed-timing:
	for corner in slow fast; do \
	  $(FLOW_BACKEND_ORFS) run FLOW_CHECK_DB=$(FLOW_BUILD)/6_final.odb ROUTED_SPEF=$(FLOW_BUILD)/6_final.spef \
	    ROUTED_CORNER=$$corner RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_timing.tcl \
	    RUN_LOG_NAME_STEM=routed_timing_$$corner > /dev/null || exit 1; \
	done
	cat $(FLOW_BUILD)/reports/routed_timing_flow_slow.rpt $(FLOW_BUILD)/reports/routed_timing_flow_fast.rpt
