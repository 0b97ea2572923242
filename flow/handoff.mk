# HAND-OFF VIEWS
# The views for chip integration are written from each final routed database, the frozen one into
# build/compositor/handoff, the kit-update ECO's into build/eco/handoff and the metal-only ECO's into build/meco/handoff,
# where the sessions extract with the kit update's rules. They are outputs, not stages, so a plain dependency on the database redoes them. A view that is missing or
# empty fails the target.
HANDOFF_OF ?= frozen
ifeq ($(HANDOFF_OF),eco)
HANDOFF_BUILD = $(ECO_BUILD)
HANDOFF_ORFS = $(ECO_ORFS)
else ifeq ($(HANDOFF_OF),meco)
HANDOFF_BUILD = $(MECO_BUILD)
HANDOFF_ORFS = $(MECO_ORFS)
else
HANDOFF_BUILD = $(FLOW_BUILD)
HANDOFF_ORFS = $(FLOW_BACKEND_ORFS)
endif
HANDOFF_DIR = $(HANDOFF_BUILD)/handoff
HANDOFF_DB = $(HANDOFF_BUILD)/6_final.odb
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/compositor,.lef .v _power.v .spef .sdc _pins.txt _pins.csv)
HANDOFF_CORNERS = slow typical fast
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compositor_$(corner).lib)
HANDOFF_TIMING_SDC = $(HANDOFF_BUILD)/objects/handoff_timing.sdc
HANDOFF_RUN = $(HANDOFF_ORFS) run HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR)

# The SRAM has one typical view, which serves every corner.
HANDOFF_LIB_FILES_slow = $$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
HANDOFF_LIB_FILES_typical = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
HANDOFF_LIB_FILES_fast = $$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

.PHONY: handoff handoff-frozen handoff-eco handoff-meco handoff-views

handoff: handoff-frozen handoff-eco handoff-meco

handoff-frozen: finish
	$(MAKE) --no-print-directory handoff-views HANDOFF_OF=frozen

handoff-eco: kit-eco-finish
	$(MAKE) --no-print-directory handoff-views HANDOFF_OF=eco

handoff-meco: meco-finish
	$(MAKE) --no-print-directory handoff-views HANDOFF_OF=meco

handoff-views: $(HANDOFF_DIR)/compositor.gds $(HANDOFF_VIEWS) $(HANDOFF_DIR)/compositor_shift.sdc $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/compositor_scan_chains.json
	@ls -l $^

$(HANDOFF_DIR)/compositor_shift.sdc: $(HANDOFF_DIR)/compositor.spef $(FLOW_DIR)/scripts/handoff_shift_sdc.tcl
	rm -f $@
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/handoff_shift_sdc.tcl RUN_LOG_NAME_STEM=handoff_shift_sdc \
	  HANDOFF_SDC=$(FLOW_DIR)/constraints/compositor.sdc > /dev/null
	test -s $@

# The chain order as stitched after global route. The kit-update ECO swaps flavours only, so both databases share it.
$(HANDOFF_DIR)/compositor_scan_chains.json: $(FLOW_BUILD)/reports/scan_chains.json $(HANDOFF_DB)
	mkdir -p $(@D)
	$(FLOW_PYTHON) -c "import json, sys; chains = json.load(open(sys.argv[1]))['chains']; assert len(chains) == 16" $<
	cp $< $@

$(HANDOFF_DIR)/compositor.gds: $(HANDOFF_BUILD)/6_final.gds $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $< $@
	test -s $@

$(HANDOFF_VIEWS) &: $(HANDOFF_DB) $(FLOW_DIR)/scripts/handoff_views.tcl $(FLOW_DIR)/constraints/compositor.sdc
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_VIEWS)
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views \
	  HANDOFF_SDC=$(FLOW_DIR)/constraints/compositor.sdc > /dev/null
	for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done

# write_timing_model counts the driving cell of the clock port into every arc, so the timing views are written from
# the hand-off SDC without its driving cells.
$(HANDOFF_TIMING_SDC): $(HANDOFF_DIR)/compositor.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

# Each corner is written in a session of its own. With several corners loaded, the fast view can take the slow
# corner's clock-to-output, which hides hold misses at the top.
$(HANDOFF_DIR)/compositor_%.lib: $(HANDOFF_DIR)/compositor.spef $(HANDOFF_TIMING_SDC) \
  $(FLOW_DIR)/scripts/handoff_timing.tcl
	rm -f $@ $(HANDOFF_DIR)/compositor_$*_latency.txt
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_timing_$* \
	  HANDOFF_CORNER=$* HANDOFF_LIB_FILES='$(HANDOFF_LIB_FILES_$*)' HANDOFF_SPEF=$(HANDOFF_DIR)/compositor.spef \
	  HANDOFF_TIMING_SDC=$(HANDOFF_TIMING_SDC) > /dev/null
	test -s $@
	test -s $(HANDOFF_DIR)/compositor_$*_latency.txt
