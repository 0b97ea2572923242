# THREE-LAYER BUILD
# The compositor at LAYERS = 3, the smallest size the specification accepts, with its assertions on: the two first
# lines of a frame with no layer enabled and with the front layer enabled (tests/layers3/layers3_tb.sv).
LAYERS3_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYERS3_ROOT := $(abspath $(LAYERS3_DIR)/../..)
LAYERS3_BUILD ?= $(LAYERS3_ROOT)/build/tests/layers3
LAYERS3_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(LAYERS3_ROOT)/design.json'))['files']))")
LAYERS3_MODELS := checks/icg_model.v checks/fakeram_model.v
LAYERS3_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SELRANGE \
  --top-module layers3_tb
LAYERS3_SCENARIOS := background layer

.PHONY: layers3 layers3-selftest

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
