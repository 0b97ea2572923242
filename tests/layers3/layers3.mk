# THREE-LAYER BUILD
# The compositor at LAYERS = 3, the smallest size the specification accepts, with its assertions on: the two first
# lines of a frame with no layer enabled and with the front layer enabled (tests/layers3/layers3_tb.sv).
LAYERS3_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYERS3_ROOT := $(abspath $(LAYERS3_DIR)/../..)
LAYERS3_BUILD ?= $(LAYERS3_ROOT)/build/tests/layers3
LAYERS3_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(LAYERS3_ROOT)/design.json'))['files']))")
LAYERS3_MODELS := checks/icg_model.v checks/fakeram_model.v
# An index beyond the layers that the build has stops the build (SELRANGE).
LAYERS3_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Werror-SELRANGE \
  --top-module layers3_tb
LAYERS3_SCENARIOS := background layer

.PHONY: layers3 layers3-selftest layers3-elaborate layers3-elaborate-selftest

# Builds $(1)/layers3_tb from the design files, with $(2) in place of rtl/compositor.sv when given, and runs each
# scenario into $(1)/SCENARIO.log.
define LAYERS3_RUN
	rm -rf $(1) && mkdir -p $(1)
	cd $(LAYERS3_ROOT) && $(LAYERS3_VERILATOR) --Mdir $(1)/obj -o $(1)/layers3_tb \
	  $(LAYERS3_MODELS) $(if $(2),$(subst rtl/compositor.sv,$(2),$(LAYERS3_RTL)),$(LAYERS3_RTL)) \
	  tests/layers3/layers3_tb.sv > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

layers3:
	$(call LAYERS3_RUN,$(LAYERS3_BUILD)/good,)
	for scenario in $(LAYERS3_SCENARIOS); do \
	  $(LAYERS3_BUILD)/good/layers3_tb +scenario=$$scenario \
	    > $(LAYERS3_BUILD)/good/$$scenario.log 2>&1 || { tail -20 $(LAYERS3_BUILD)/good/$$scenario.log; exit 1; }; \
	  grep -q "^LAYERS3 PASS: scenario $$scenario, " $(LAYERS3_BUILD)/good/$$scenario.log \
	    || { tail -20 $(LAYERS3_BUILD)/good/$$scenario.log; exit 1; }; \
	  grep "^LAYERS3 " $(LAYERS3_BUILD)/good/$$scenario.log; \
	done

# The bad case fixes the depth check's tag at the four-layer length of 13 edges, which a three-layer build does not
# have, so the design's own assertion must stop the first scenario at pixel (0, 0).
layers3-selftest:
	mkdir -p $(LAYERS3_BUILD)
	sed 's/localparam int PIPELINE_EDGES = 5 + 2 \* LAYERS;/localparam int PIPELINE_EDGES = 13;/' \
	  $(LAYERS3_ROOT)/rtl/compositor.sv > $(LAYERS3_BUILD)/compositor_depth13.sv
	! cmp -s $(LAYERS3_ROOT)/rtl/compositor.sv $(LAYERS3_BUILD)/compositor_depth13.sv
	$(call LAYERS3_RUN,$(LAYERS3_BUILD)/bad,$(LAYERS3_BUILD)/compositor_depth13.sv)
	! $(LAYERS3_BUILD)/bad/layers3_tb +scenario=background > $(LAYERS3_BUILD)/bad/background.log 2>&1
	grep -q "Assertion failed.*pixel (0, 0) reached pix_data away from edge 13" $(LAYERS3_BUILD)/bad/background.log
	! grep -q "^LAYERS3 PASS" $(LAYERS3_BUILD)/bad/background.log
	@echo "layers3-selftest: the three-layer run stops on the depth assertion when its tag has four layers' length"

# FRONT END
# The design read as the flow's synthesis reads it: read_slang with the flow's arguments, the SRAM's Liberty as a
# library and the clock-gate model in place of the ICG cell's. At LAYERS = 3 and at 4 it must elaborate without an
# error or an out-of-range index, with LAYERS lanes in the top and 3 x LAYERS SRAMs once flattened. The flow also
# passes --compat=vcs, under which slang reports an out-of-range constant index as a warning, not an error: each
# size is read without it, and LAYERS = 3 with it as well.
LAYERS3_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
LAYERS3_SLANG_ARGS := -D SYNTHESIS --keep-hierarchy --ignore-assertions

# $(1) folder, $(2) LAYERS, $(3) further read_slang arguments, $(4) a file in place of rtl/compositor.sv, or empty.
# Writes $(1)/yosys.log, $(1)/lanes.txt and $(1)/stat.txt.
define LAYERS3_ELABORATE
	rm -rf $(1) && mkdir -p $(1) && cd $(LAYERS3_ROOT) && yosys -l $(1)/yosys.log -p "read_liberty -lib $(LAYERS3_SRAM_LIB); \
	  read_slang --top compositor -G LAYERS=$(2) $(LAYERS3_SLANG_ARGS) $(3) checks/icg_model.v \
	  $(if $(4),$(subst rtl/compositor.sv,$(4),$(LAYERS3_RTL)),$(LAYERS3_RTL)); \
	  hierarchy -top compositor; tee -o $(1)/lanes.txt select -count compositor/t:layer_lane*; flatten; \
	  tee -o $(1)/stat.txt stat" > /dev/null || { grep -i "error" $(1)/yosys.log | head -8; exit 1; }
endef

# $(1) folder, $(2) LAYERS: the counts that $(1) must hold.
define LAYERS3_COUNTS
	lanes=$$(sed -n 's/^\([0-9]*\) objects\.$$/\1/p' $(1)/lanes.txt); \
	srams=$$(awk '$$2 == "fakeram_256x128" {print $$1}' $(1)/stat.txt); \
	oob=$$(grep -c 'Windex-oob' $(1)/yosys.log); \
	echo "layers3-elaborate: $(notdir $(1)): $$lanes lanes, $$srams SRAMs, $$oob out-of-range indexes"; \
	test "$$lanes" = "$(2)" && test "$$srams" = "$$((3 * $(2)))" && test "$$oob" = 0
endef

layers3-elaborate:
	$(call LAYERS3_ELABORATE,$(LAYERS3_BUILD)/elaborate3,3,,)
	$(call LAYERS3_COUNTS,$(LAYERS3_BUILD)/elaborate3,3)
	$(call LAYERS3_ELABORATE,$(LAYERS3_BUILD)/elaborate3_vcs,3,--compat=vcs,)
	$(call LAYERS3_COUNTS,$(LAYERS3_BUILD)/elaborate3_vcs,3)
	$(call LAYERS3_ELABORATE,$(LAYERS3_BUILD)/elaborate4,4,,)
	$(call LAYERS3_COUNTS,$(LAYERS3_BUILD)/elaborate4,4)

# The bad case takes the fourth lane out of its generate block, so that it is built whatever LAYERS is, as before
# the lane was made conditional. Without --compat=vcs the front end must stop on the fourth lane's four indexes at
# LAYERS = 3; with it, the counts must miss.
layers3-elaborate-selftest:
	mkdir -p $(LAYERS3_BUILD)
	sed '/^  if (LAYERS > 3) begin : g_lane_3$$/,/^  end$$/{/^  if (LAYERS > 3) begin : g_lane_3$$/d;/^  end$$/d}' \
	  $(LAYERS3_ROOT)/rtl/compositor.sv > $(LAYERS3_BUILD)/compositor_lane3.sv
	! cmp -s $(LAYERS3_ROOT)/rtl/compositor.sv $(LAYERS3_BUILD)/compositor_lane3.sv
	! ( $(call LAYERS3_ELABORATE,$(LAYERS3_BUILD)/elaborate_bad,3,,$(LAYERS3_BUILD)/compositor_lane3.sv) )
	test "$$(grep -c 'error: cannot refer to element 3 of .*\[-Windex-oob\]' $(LAYERS3_BUILD)/elaborate_bad/yosys.log)" -eq 4
	$(call LAYERS3_ELABORATE,$(LAYERS3_BUILD)/elaborate_bad_vcs,3,--compat=vcs,$(LAYERS3_BUILD)/compositor_lane3.sv)
	! ( $(call LAYERS3_COUNTS,$(LAYERS3_BUILD)/elaborate_bad_vcs,3) )
	@echo "layers3-elaborate-selftest: at LAYERS = 3 a fourth lane built always stops the front end, or with" \
	  "--compat=vcs misses the counts"
