FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/compositor
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_PYTHON ?= python3
# Own checks keep a row in the pending list while they miss (checks/pending_row.py).
PENDING_FILE ?= $(FLOW_ROOT)/signoff/pending

# CELL BARS
# The platform bars every xp cell. The bar is written out per function so that the HB delay cells, which hold repair
# needs, stay free. DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must leave them for the QN flops.
FLOW_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
FLOW_BARRED_XP := $(shell sed -n 's/^MACRO \([A-Za-z0-9_]*xp[A-Za-z0-9_]*\)_ASAP7_75t_L$$/\1_ASAP7_75t_*/p' $(FLOW_KIT_LEF) | grep -v '^HB')
FLOW_DONT_USE := *x1p*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* $(FLOW_BARRED_XP)
# Up to placement the HB cells are barred too, because the resizer takes them for ordinary buffers. Hold repair after
# the clock tree is what needs them.
FLOW_DONT_USE_PLACE := $(FLOW_DONT_USE) HB*xp67_ASAP7*

FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  RESULTS_DIR=$(FLOW_BUILD) \
  LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE_PLACE)" \
  $(FLOW_ORFS_ARGS)

# STAGE INPUTS
# A stage is redone when the hash of its inputs differs from the stamp written when it last finished.
FLOW_RTL = $(FLOW_ROOT)/design.json $(addprefix $(FLOW_ROOT)/,$(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))" 2>/dev/null))
FLOW_STAMP = $(FLOW_PYTHON) $(FLOW_DIR)/scripts/stage_stamp.py --stamps $(FLOW_BUILD)/stamps --config $(FLOW_DIR)/config.mk
# Synthesis takes only the clk_core period from the SDC. The floorplan and placement steps read the SDC afresh.
FLOW_SYNTH_PERIOD = $(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' $(FLOW_DIR)/constraints/compositor.sdc)
FLOW_SYNTH_INPUTS = --sections DESIGN LIBRARIES SYNTHESIS --files $(FLOW_RTL) $(FLOW_DIR)/scripts/synth_units.tcl \
  $(FLOW_DIR)/scripts/synth_canonicalize.tcl --text "$(FLOW_SYNTH_PERIOD)" "$(FLOW_DONT_USE_PLACE)" "$(FLOW_ORFS_ARGS)" --tools
FLOW_FLOORPLAN_INPUTS = --after synth --sections FLOORPLAN --files $(FLOW_DIR)/constraints/compositor.sdc \
  $(FLOW_DIR)/scripts/outline.tcl \
  $(FLOW_DIR)/scripts/pins.tcl $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/scripts/macro_place.tcl \
  $(FLOW_DIR)/scripts/pdn.tcl
FLOW_GLOBAL_PLACE_INPUTS = --after floorplan --sections PLACEMENT --files $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/scripts/scan_common.tcl \
  $(FLOW_DIR)/scripts/spare_cells.tcl $(FLOW_DIR)/scripts/spare_clock.tcl
FLOW_PLACE_INPUTS = --after global_place --files $(FLOW_DIR)/scripts/read_constraints.tcl \
  $(FLOW_DIR)/scripts/detail_place_post.tcl

.PHONY: synth synth-names synth-names-selftest floorplan global-place place placed-timing place-picture flow-ci \
  flow-ci-selftest floorplan-facts \
  check-floorplan check-floorplan-selftest

# $(1) stamp, $(2) database the stage leaves, $(3) stamp inputs, $(4) ORFS targets, $(5) ORFS clean target
define FLOW_STAGE
	@$(FLOW_STAMP) check $(1) $(2) $(3); status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "$(1): inputs unchanged, keeping $(2)"; \
	elif [ $$status -eq 1 ]; then \
	  $(if $(5),$(FLOW_ORFS) $(5) && )$(FLOW_ORFS) $(4) && $(FLOW_STAMP) write $(1); \
	else \
	  exit $$status; \
	fi
endef

# The SRAM has one typical view. The timer reads a library only once, so the fast corner takes a copy under another
# library name.
FLOW_FAST_SRAM_LIB = $(FLOW_BUILD)/objects/fakeram_256x128_fast.lib

$(FLOW_FAST_SRAM_LIB): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
	mkdir -p $(@D)
	sed 's/^library(fakeram_256x128)/library(fakeram_256x128_fast)/' $< > $@

synth: $(FLOW_FAST_SRAM_LIB)
	$(call FLOW_STAGE,synth,$(FLOW_BUILD)/1_synth.odb,$(FLOW_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,clean_synth)

floorplan: synth
	$(call FLOW_STAGE,floorplan,$(FLOW_BUILD)/2_floorplan.odb,$(FLOW_FLOORPLAN_INPUTS),do-floorplan,clean_floorplan)

global-place: floorplan
	$(call FLOW_STAGE,global_place,$(FLOW_BUILD)/3_3_place_gp.odb,$(FLOW_GLOBAL_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,clean_place)

place: global-place
	$(call FLOW_STAGE,place,$(FLOW_BUILD)/3_place.odb,$(FLOW_PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,)

# CHECKS
# LANE NAMES
# The four-layer netlist names its lanes u_lane_0 to u_lane_3, as the floorplan, clock-tree and unit-count scripts
# and the released databases do, with no name of the generate block that holds the fourth lane
# (flow/scripts/synth_canonicalize.tcl takes it out). The self-test puts the block's name back on the fourth lane.
synth-names: synth
	$(FLOW_PYTHON) $(FLOW_DIR)/scripts/lane_names.py $(FLOW_BUILD)/1_2_yosys.v

synth-names-selftest: synth
	mkdir -p $(FLOW_BUILD)/objects
	sed 's/^\(  \\layer_lane\$$compositor\.\)u_lane_3  u_lane_3 (/\1g_lane_3.u_lane_3  \\g_lane_3.u_lane_3  (/' \
	  $(FLOW_BUILD)/1_2_yosys.v > $(FLOW_BUILD)/objects/lane_names_bad.v
	! cmp -s $(FLOW_BUILD)/1_2_yosys.v $(FLOW_BUILD)/objects/lane_names_bad.v
	! $(FLOW_PYTHON) $(FLOW_DIR)/scripts/lane_names.py $(FLOW_BUILD)/objects/lane_names_bad.v \
	  > $(FLOW_BUILD)/objects/lane_names_bad.txt
	grep -q "^lane_names: lane instances in compositor: " $(FLOW_BUILD)/objects/lane_names_bad.txt
	grep -q "^lane_names: 2 names keep a generate block's name" $(FLOW_BUILD)/objects/lane_names_bad.txt
	@echo "synth-names-selftest: the check fails a netlist whose fourth lane keeps its generate block's name"

# flow-ci reads the database after global placement. Its own reports and log are removed first, so that a check that
# does not run leaves nothing to pass on.
PLACED_ODB = $(FLOW_BUILD)/3_3_place_gp.odb
FLOW_RUN = $(FLOW_ORFS) run FLOW_CHECK_DB=$(1) RUN_SCRIPT=$(FLOW_DIR)/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3)

flow-ci: global-place
	rm -f $(FLOW_BUILD)/reports/ci_* $(FLOW_BUILD)/logs/ci_checks.log
	$(call FLOW_RUN,$(PLACED_ODB),ci_checks,ci_checks) > /dev/null
	$(FLOW_PYTHON) $(FLOW_DIR)/scripts/ci_verdict.py --log $(FLOW_BUILD)/logs/ci_checks.log --reports $(FLOW_BUILD)/reports

# The self-test plants a turned SRAM and an open supply pin in the placed database, and an SDC that leaves the pixel
# port without delays and names a port that does not exist. Each must show in the verdict.
FLOW_CI_BAD = $(FLOW_BUILD)/ci_bad

flow-ci-selftest: global-place
	rm -rf $(FLOW_CI_BAD) && mkdir -p $(FLOW_CI_BAD)
	$(call FLOW_RUN,$(PLACED_ODB),ci_plant_faults,ci_plant_faults) FLOW_BAD_DB=$(FLOW_CI_BAD)/bad.odb > /dev/null
	sed -e '/\[get_ports pix_ready\]$$/d' -e '/get_ports {pix_valid pix_data/d' $(FLOW_DIR)/constraints/compositor.sdc \
	  > $(FLOW_CI_BAD)/bad.sdc
	echo 'set_input_delay 100 -clock clk_core [get_ports no_such_port]' >> $(FLOW_CI_BAD)/bad.sdc
	$(call FLOW_RUN,$(FLOW_CI_BAD)/bad.odb,ci_checks,ci_checks_bad) FLOW_SDC_FILE=$(FLOW_CI_BAD)/bad.sdc \
	  REPORTS_DIR=$(FLOW_CI_BAD) > /dev/null
	! $(FLOW_PYTHON) $(FLOW_DIR)/scripts/ci_verdict.py --log $(FLOW_BUILD)/logs/ci_checks_bad.log \
	  --reports $(FLOW_CI_BAD) > $(FLOW_CI_BAD)/verdict.txt
	grep -q "^macros: ILLEGAL .*orientation R90" $(FLOW_CI_BAD)/verdict.txt
	grep -q "^supply: UNCONNECTED .*/VDD" $(FLOW_CI_BAD)/verdict.txt
	grep -q "^check_setup, func: .*pix_ready" $(FLOW_CI_BAD)/verdict.txt
	grep -q "^check_setup, func: .*unconstrained endpoint" $(FLOW_CI_BAD)/verdict.txt
	grep -q "^constraints, func: .*no_such_port\|^constraints, func: .*STA-" $(FLOW_CI_BAD)/verdict.txt
	@echo "flow-ci-selftest: the CI checks fail the planted macro, supply and constraint faults"

# The floorplan's facts are read beside global placement.
floorplan-facts: floorplan
	rm -f $(FLOW_BUILD)/reports/floorplan_facts.json
	$(call FLOW_RUN,$(FLOW_BUILD)/2_floorplan.odb,floorplan_facts,floorplan_facts) \
	  FLOW_FACTS_FILE=$(FLOW_BUILD)/reports/floorplan_facts.json > /dev/null

check-floorplan: place floorplan-facts
	rm -f $(FLOW_BUILD)/reports/placed_facts.json
	$(call FLOW_RUN,$(FLOW_BUILD)/3_place.odb,floorplan_facts,placed_facts) \
	  FLOW_FACTS_FILE=$(FLOW_BUILD)/reports/placed_facts.json > /dev/null
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --settings $(FLOW_DIR)/config.mk \
	  --floorplan $(FLOW_BUILD)/reports/floorplan_facts.json --placed $(FLOW_BUILD)/reports/placed_facts.json \
	  --pending $(PENDING_FILE)

# The check must pass on the good case and fail on each bad one with the fault planted there.
FLOW_CHECK_CASES = $(FLOW_ROOT)/tests/cases/floorplan
FLOW_CHECK_CASE = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --floorplan $(FLOW_CHECK_CASES)/floorplan_facts.json

check-floorplan-selftest:
	mkdir -p $(FLOW_BUILD)
	$(FLOW_CHECK_CASE) --placed $(FLOW_CHECK_CASES)/placed_facts.json --settings $(FLOW_CHECK_CASES)/settings.mk
	rm -f $(FLOW_BUILD)/check_floorplan_bad_facts.pending
	! $(FLOW_CHECK_CASE) --placed $(FLOW_CHECK_CASES)/placed_facts_bad.json --settings $(FLOW_CHECK_CASES)/settings.mk \
	  --pending $(FLOW_BUILD)/check_floorplan_bad_facts.pending > $(FLOW_BUILD)/check_floorplan_bad_facts.txt
	grep -q "faces MY" $(FLOW_BUILD)/check_floorplan_bad_facts.txt
	grep -q "^floorplan  *.*faces MY" $(FLOW_BUILD)/check_floorplan_bad_facts.pending
	grep -q "mixes clocks" $(FLOW_BUILD)/check_floorplan_bad_facts.txt
	! $(FLOW_CHECK_CASE) --placed $(FLOW_CHECK_CASES)/placed_facts.json --settings $(FLOW_CHECK_CASES)/settings_bad.mk \
	  > $(FLOW_BUILD)/check_floorplan_bad_settings.txt
	grep -q "MAX_ROUTING_LAYER is M9" $(FLOW_BUILD)/check_floorplan_bad_settings.txt
	@echo "check-floorplan-selftest: the check passes the good case and fails both bad ones"

# PICTURE
# The placement picture is committed under runs/pictures, drawn from the DEF of the placed database.
FLOW_PICTURE_LEFS = $(subst $(space),$(comma),$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef))
comma := ,
space := $(subst ,, )

place-picture: place
	$(call FLOW_RUN,$(FLOW_BUILD)/3_place.odb,write_def,write_def) FLOW_DEF_FILE=$(FLOW_BUILD)/3_place.def > /dev/null
	mkdir -p $(FLOW_ROOT)/runs/pictures
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_DIR)/scripts/place_picture.py -rd layout_file=$(FLOW_BUILD)/3_place.def \
	  -rd lefs=$(FLOW_PICTURE_LEFS) -rd out=$(FLOW_ROOT)/runs/pictures/compositor_place.png

placed-timing: place
	$(call FLOW_RUN,$(FLOW_BUILD)/3_place.odb,placed_timing,placed_timing) > /dev/null
	cat $(FLOW_BUILD)/reports/placed_timing.rpt

# BACK END
# Clock trees, routing and finishing.
-include $(FLOW_DIR)/backend.mk
