# METAL-ONLY ECO
# A functional change made after the base layers are fixed. The patch in eco/ is applied to a copy of the design's
# sources in build/meco/src (scripts/meco_source.py), which the ECO's sign-off reads, and the copy is synthesised
# again for its equivalence check. The change itself goes into the kit-update ECO's routed database with spare cells
# only: the edits are derived from the difference between the two syntheses, applied in a session without
# extraction, and only the nets whose pin lists change are routed, in a session of their own that writes the
# database before anything is extracted. The finishing steps then extract and stream with the kit update's rules.
MECO_PATCH ?= eco/gaze_clamp.patch
MECO_BUILD ?= $(FLOW_ROOT)/build/meco
MECO_SOURCE = build/meco/src
MECO_STAMP = $(FLOW_PYTHON) $(FLOW_DIR)/scripts/stage_stamp.py --stamps $(MECO_BUILD)/stamps --config $(FLOW_DIR)/config.mk
MECO_SYNTH_BUILD = $(MECO_BUILD)/synth
MECO_RTL = $(addprefix $(FLOW_ROOT)/$(MECO_SOURCE)/,$(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))" 2>/dev/null))

.PHONY: meco-source meco-synth

# The copy is made afresh each time; the stages after it follow the content of its files.
meco-source:
	cd $(FLOW_ROOT) && $(FLOW_PYTHON) scripts/meco_source.py --patch $(MECO_PATCH) --output $(MECO_SOURCE)

# The patched RTL goes through the base's synthesis settings, in a build folder of its own.
MECO_SYNTH_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(MECO_SYNTH_BUILD) \
  RESULTS_DIR=$(MECO_SYNTH_BUILD) \
  LOG_DIR=$(MECO_SYNTH_BUILD)/logs \
  REPORTS_DIR=$(MECO_SYNTH_BUILD)/reports \
  OBJECTS_DIR=$(MECO_SYNTH_BUILD)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE_PLACE)" \
  VERILOG_FILES="$(MECO_RTL)" \
  $(FLOW_ORFS_ARGS)

$(MECO_SYNTH_BUILD)/objects/fakeram_256x128_fast.lib: $(FLOW_FAST_SRAM_LIB)
	mkdir -p $(@D)
	cp $< $@

meco-synth: meco-source $(MECO_SYNTH_BUILD)/objects/fakeram_256x128_fast.lib
	@$(MECO_STAMP) check meco_synth $(MECO_SYNTH_BUILD)/1_2_yosys.v --sections DESIGN LIBRARIES SYNTHESIS \
	  --files $(MECO_RTL) $(FLOW_DIR)/scripts/synth_units.tcl $(FLOW_DIR)/scripts/synth_memories.tcl \
	  --text "$(FLOW_SYNTH_PERIOD)" "$(FLOW_DONT_USE_PLACE)" "$(FLOW_ORFS_ARGS)" --tools; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "meco_synth: inputs unchanged, keeping $(MECO_SYNTH_BUILD)/1_2_yosys.v"; \
	elif [ $$status -eq 1 ]; then \
	  $(MECO_SYNTH_ORFS) clean_synth && \
	  $(MECO_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth && $(MECO_STAMP) write meco_synth; \
	else \
	  exit $$status; \
	fi
