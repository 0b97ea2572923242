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
MECO_RTL_FILES = $(addprefix $(FLOW_ROOT)/$(MECO_SOURCE)/,$(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))" 2>/dev/null))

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
  VERILOG_FILES="$(MECO_RTL_FILES)" \
  $(FLOW_ORFS_ARGS)

$(MECO_SYNTH_BUILD)/objects/fakeram_256x128_fast.lib: $(FLOW_FAST_SRAM_LIB)
	mkdir -p $(@D)
	cp $< $@

meco-synth: meco-source $(MECO_SYNTH_BUILD)/objects/fakeram_256x128_fast.lib
	@$(MECO_STAMP) check meco_synth $(MECO_SYNTH_BUILD)/1_2_yosys.v --sections DESIGN LIBRARIES SYNTHESIS \
	  --files $(MECO_RTL_FILES) $(FLOW_DIR)/scripts/synth_units.tcl $(FLOW_DIR)/scripts/synth_canonicalize.tcl \
	  --text "$(FLOW_SYNTH_PERIOD)" "$(FLOW_DONT_USE_PLACE)" "$(FLOW_ORFS_ARGS)" --tools; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "meco_synth: inputs unchanged, keeping $(MECO_SYNTH_BUILD)/1_2_yosys.v"; \
	elif [ $$status -eq 1 ]; then \
	  $(MECO_SYNTH_ORFS) clean_synth && \
	  $(MECO_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth && $(MECO_STAMP) write meco_synth; \
	else \
	  exit $$status; \
	fi

# EDITS
# The kit-update ECO's routed database is the start. scripts/meco_derive.py models the decoder of that database and
# of both RTLs, finds the points whose function changes, builds their new logic from nets that exist, maps it onto
# spare masters and writes the edit script with the list of nets whose pin list changes. The apply session reads no
# library and extracts nothing; meco_prove.py proves the written database against the patched RTL.
MECO_INPUT_DB ?= $(ECO_BUILD)/6_final.odb
MECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(MECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
MECO_SEQ_LIBERTY = $(MECO_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MECO_OPENROAD_PYTHON = openroad -python -no_init -no_splash -exit
MECO_MODEL_ARGS = --patched-rtl $(FLOW_ROOT)/$(MECO_SOURCE)/rtl --liberty $(MECO_LIBERTY) --seq-liberty $(MECO_SEQ_LIBERTY)
MECO_EDITS = $(MECO_BUILD)/meco_edits.tcl
# Spare cells that an earlier try of the route could not reach (scripts/meco_avoid.py), which the derivation skips.
MECO_AVOID = $(MECO_BUILD)/meco_avoid.txt
MECO_NETS = $(MECO_BUILD)/meco_nets.txt
# The kit-update ECO builds the start database; a trial on another database sets MECO_AFTER empty.
MECO_AFTER ?= kit-eco-finish

.PHONY: meco-derive meco-bound meco-apply meco-prove

meco-derive: $(MECO_AFTER) meco-source
	mkdir -p $(MECO_BUILD)/reports $(MECO_BUILD)/logs
	touch $(MECO_AVOID)
	rm -f $(MECO_EDITS) $(MECO_NETS)
	$(MECO_OPENROAD_PYTHON) $(FLOW_ROOT)/scripts/meco_derive.py --db $(MECO_INPUT_DB) --base-rtl $(FLOW_ROOT)/rtl \
	  $(MECO_MODEL_ARGS) --work $(MECO_BUILD)/derive --edits $(MECO_EDITS) --avoid $(MECO_AVOID) \
	  --report $(MECO_BUILD)/reports/meco_derive.rpt > $(MECO_BUILD)/logs/8_1_meco_derive.log 2>&1
	sed -n '/^# Nets whose pin list changes: /,/^[^#]/s/^#   \(\S\+\)$$/\1/p' $(MECO_EDITS) > $(MECO_NETS)
	test "$$(wc -l < $(MECO_NETS))" -eq "$$(sed -n 's/^# Nets whose pin list changes: \([0-9]*\)$$/\1/p' $(MECO_EDITS))"
	@echo "meco-derive: $$(wc -l < $(MECO_NETS)) nets whose pin list changes"
	$(if $(filter 0,$(MECO_BOUND_CHECK)),,$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/meco_bound.py --nets $(MECO_NETS) --config $(FLOW_ROOT)/$(MECO_CONFIG))

# After a change of the patch or of the base, the sign-off's bound is written from the new derivation and committed.
meco-bound:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/meco_bound.py --nets $(MECO_NETS) --config $(FLOW_ROOT)/$(MECO_CONFIG) --write

meco-apply: meco-derive
	MECO_INPUT_DB=$(MECO_INPUT_DB) MECO_EDITS=$(MECO_EDITS) MECO_OUTPUT_DB=$(MECO_BUILD)/meco_edited.odb \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/scripts/meco_apply.tcl \
	  > $(MECO_BUILD)/logs/8_2_meco_apply.log 2>&1
	tail -1 $(MECO_BUILD)/logs/8_2_meco_apply.log

meco-prove: meco-apply
	$(MECO_OPENROAD_PYTHON) $(FLOW_ROOT)/scripts/meco_prove.py --db $(MECO_BUILD)/meco_edited.odb \
	  --before $(MECO_INPUT_DB) $(MECO_MODEL_ARGS) --work $(MECO_BUILD)/prove \
	  --report $(MECO_BUILD)/reports/meco_prove.rpt > $(MECO_BUILD)/logs/8_3_meco_prove.log 2>&1
	head -2 $(MECO_BUILD)/reports/meco_prove.rpt

# ROUTE
# The nets whose pin lists the edits changed are routed in a scratch copy of the block cut to a window around them,
# where every other net keeps its wire as an obstacle and has no guide, and scripts/meco_splice.py copies their wires
# into the edited database (flow/scripts/meco_route.tcl). Neither session extracts. The router's thread count is
# pinned, so that the wires do not depend on the machine's load.
MECO_ROUTE_THREADS = 3
MECO_WINDOW_MARGIN_UM = 5
# The pass that the router numbers 17 rips up every net in the window, unchanged ones too, and in run spare-4 it broke
# six of them (DRT-0206), so the route ends before it. The router runs passes 0 to MECO_DROUTE_END_ITER.
MECO_DROUTE_END_ITER = 16
# Each changed net's guide covers its pins' box and this many gcells round it. With one gcell, six nets of the gaze
# clamp were left open beside two shorts that 64 passes did not clear; with four, the router ended clean.
MECO_GUIDE_GCELLS = 4
# The guides are laid in tiles of this many gcells a side (flow/scripts/meco_route.tcl).
MECO_GUIDE_TILE_GCELLS = 8
# The changed nets route on M2 to this layer, below the clock trunk's M6 and M7 (flow/scripts/meco_route.tcl). The
# fan-out trees keep each new connection within 40 um.
MECO_TOP_LAYER = M5
MECO_ORFS_BASE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(MECO_BUILD) \
  RESULTS_DIR=$(MECO_BUILD) \
  LOG_DIR=$(MECO_BUILD)/logs \
  REPORTS_DIR=$(MECO_BUILD)/reports \
  OBJECTS_DIR=$(MECO_BUILD)/objects \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  LAYER_PARASITICS_FILE=$(KIT_UPDATE_DIR)/setRC.tcl \
  RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
  $(FLOW_ORFS_ARGS)
MECO_ORFS = $(MECO_ORFS_BASE) NUM_CORES=$(FLOW_THREADS)
MECO_ROUTE_ARGS = MECO_EDITED_DB=$(MECO_BUILD)/meco_edited.odb MECO_NETS=$(MECO_NETS) \
  MECO_ROUTED_DB=$(MECO_BUILD)/5_route.odb MECO_SCRATCH_DB=$(MECO_BUILD)/meco_scratch.odb \
  MECO_WINDOW_MARGIN=$(MECO_WINDOW_MARGIN_UM) MECO_DROUTE_END_ITER=$(MECO_DROUTE_END_ITER) MECO_GUIDE_GCELLS=$(MECO_GUIDE_GCELLS) \
  MECO_GUIDE_TILE_GCELLS=$(MECO_GUIDE_TILE_GCELLS) MECO_TOP_LAYER=$(MECO_TOP_LAYER) \
  MECO_ROUTE_REPORT=$(MECO_BUILD)/reports/meco_route.rpt MECO_DRC_REPORT=$(MECO_BUILD)/reports/meco_route_drc.rpt \
  MECO_ANTENNA_REPORT=$(MECO_BUILD)/reports/meco_antenna.rpt

.PHONY: meco meco-route meco-route-once meco-finish meco-finish-run meco-checks signoff-meco-run

# A spare's output under other nets' fixed wires can be out of the router's reach: in runs spare-4 and spare-5 the
# outputs of spare_02_01_nand2_0 and spare_02_01_nor2_1, under M2 wires of unchanged seam-blender nets, kept an M2
# short through every pass. A route that ends with violations therefore names the spares on the violating changed
# nets (scripts/meco_avoid.py), and the derivation, edits, proof and route are made again without them, up to
# MECO_ROUTE_TRIES times in all. The list starts empty on each run, so the result follows from the start database and
# the scripts alone. A try's derivation may change other nets than the first's, so the sign-off's bound is checked
# against the derivation of the clean try.
MECO_ROUTE_TRIES = 3

meco-route: $(MECO_AFTER)
	mkdir -p $(MECO_BUILD)/reports
	: > $(MECO_AVOID)
	for try in $$(seq 1 $(MECO_ROUTE_TRIES)); do \
	  rm -f $(MECO_BUILD)/reports/meco_route_drc.rpt; \
	  if $(MAKE) --no-print-directory meco-route-once MECO_AFTER=; then \
	    echo "meco-route: clean on try $$try"; \
	    $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/meco_bound.py --nets $(MECO_NETS) --config $(FLOW_ROOT)/$(MECO_CONFIG); \
	    exit $$?; \
	  fi; \
	  echo "meco-route: try $$try of $(MECO_ROUTE_TRIES) did not end clean"; \
	  if [ $$try -eq $(MECO_ROUTE_TRIES) ]; then exit 1; fi; \
	  $(MECO_OPENROAD_PYTHON) $(FLOW_ROOT)/scripts/meco_avoid.py --db $(MECO_BUILD)/meco_edited.odb \
	    --drc $(MECO_BUILD)/reports/meco_route_drc.rpt --nets $(MECO_NETS) --avoid $(MECO_AVOID) || exit 1; \
	done

# Within a try the derivation leaves the bound alone; it is checked once a try ends clean.
meco-route-once: MECO_BOUND_CHECK = 0
meco-route-once: meco-prove
	rm -f $(MECO_BUILD)/5_route.odb $(MECO_BUILD)/reports/meco_route.rpt
	$(MECO_ORFS_BASE) NUM_CORES=$(MECO_ROUTE_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/meco_route.tcl \
	  RUN_LOG_NAME_STEM=8_4_meco_route $(MECO_ROUTE_ARGS)
	$(MECO_ORFS_BASE) NUM_CORES=$(MECO_ROUTE_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/meco_splice.py \
	  RUN_LOG_NAME_STEM=8_5_meco_splice $(MECO_ROUTE_ARGS)
	cp $(ECO_BUILD)/6_final.sdc $(MECO_BUILD)/5_route.sdc

# FINISHING
# The stock steps extract and stream with the update's layer RC and rules, as for the kit-update ECO, and the step
# stops if the GDS merge joins a path.
# The whole chain from the derivation to the GDS is one stamped stage: it runs again only when the start database,
# the patch, the base RTL or a script of the chain changes (the sign-off's bound is the chain's result, not its
# input), so the sign-off line and the hand-off after the own checks find it made.
MECO_FINISH_INPUTS = --files $(MECO_INPUT_DB) $(FLOW_ROOT)/$(MECO_PATCH) $(FLOW_DIR)/meco.mk \
  $(addprefix $(FLOW_ROOT)/scripts/,meco_source.py meco_derive.py meco_logic.py meco_bound.py meco_prove.py meco_avoid.py) \
  $(addprefix $(FLOW_DIR)/scripts/,meco_apply.tcl meco_route.tcl meco_splice.py) $(wildcard $(FLOW_ROOT)/rtl/*.sv) \
  --sections FINISHING

meco-finish: $(MECO_AFTER)
	@$(MECO_STAMP) check meco_finish $(MECO_BUILD)/6_final.odb $(MECO_BUILD)/6_final.gds $(MECO_FINISH_INPUTS); \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "meco_finish: inputs unchanged, keeping $(MECO_BUILD)/6_final.odb"; \
	elif [ $$status -eq 1 ]; then \
	  $(MAKE) --no-print-directory meco-finish-run MECO_AFTER= && $(MECO_STAMP) write meco_finish; \
	else \
	  exit $$status; \
	fi

meco-finish-run: meco-route
	mkdir -p $(MECO_BUILD)/objects
	cp -r $(ECO_BUILD)/objects/. $(MECO_BUILD)/objects/
	$(MECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	if grep -q "Joining path" $(MECO_BUILD)/logs/6_1_merge.log; then \
	  echo "meco-finish: the GDS merge joined paths, so the GDS differs from the database:"; \
	  grep "Joining path" $(MECO_BUILD)/logs/6_1_merge.log; exit 1; \
	fi

meco: meco-finish

# OWN CHECKS
# The spare check lists the spares in use, the barred-cell count, the clock-tree check and the SLVT share, each with
# its own row in the pending list while it misses.
meco-checks: meco-finish
	status=0; \
	$(MAKE) -j1 --no-print-directory spare-check SPARE_CHECK_DB=$(MECO_BUILD)/6_final.odb SPARE_CHECK_ARGS=--in-use \
	  SPARE_CHECK_KEY=meco-spare-cells || status=1; \
	$(MAKE) -j1 --no-print-directory barred-count BARRED_DB=$(MECO_BUILD)/6_final.odb \
	  BARRED_LISTING=$(MECO_BUILD)/reports/barred_listing.txt BARRED_PENDING_KEY=meco-barred-cells || status=1; \
	$(MAKE) -j1 --no-print-directory clock-tree-arrivals CLOCK_TREE_DB=$(MECO_BUILD)/6_final.odb \
	  CLOCK_TREE_SPEF=$(MECO_BUILD)/6_final.spef CLOCK_TREE_ARRIVALS=$(MECO_BUILD)/reports/clock_tree_arrivals.txt \
	  CLOCK_TREE_LOG_STEM=clock_tree_check_meco && \
	$(CLOCK_TREE_JUDGE) --arrivals $(MECO_BUILD)/reports/clock_tree_arrivals.txt \
	  --max-insertion-ps $(CLOCK_TREE_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_TREE_MAX_SKEW_PS) \
	  --report $(MECO_BUILD)/reports/clock_tree.rpt --pending $(PENDING_FILE) --pending-key meco-clock-tree || status=1; \
	$(CHECKS_OPENROAD_PYTHON) $(CHECKS_DIR)/vt_share.py $(MECO_BUILD)/6_final.odb --pending $(PENDING_FILE) \
	  --pending-key meco-vt-share || status=1; \
	exit $$status

signoff-meco-run: meco-finish meco-synth
	signoff run $(MECO_CONFIG) -j $(SIGNOFF_JOBS) --record

# The patch must apply to the base's sources as they stand.
meco-patch-check:
	git apply --check $(MECO_PATCH)
	@echo "meco-patch-check: $(MECO_PATCH) applies to the tree"
