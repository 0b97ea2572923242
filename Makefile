# Troctolite compositor block: build, checks and sign-off.

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/compositor.toml
ECO_CONFIG := signoff/compositor_eco.toml
MECO_CONFIG := signoff/compositor_meco.toml
NUM_CORES ?= 8

.PHONY: report-excerpts all test model-test bench coverage mutants early check-floorplan check-floorplan-selftest signoff signoff-run \
  signoff-own-checks signoff-eco-run signoff-second-line clean

all: test

include flow/flow.mk
include checks/checks.mk
include tests/layers3/layers3.mk
include flow/kitupdate.mk
include flow/whatif.mk
include flow/eco.mk
include flow/facts.mk
include flow/meco.mk
# The hand-off reads the ECO build folder named in eco.mk.
include flow/handoff.mk

# CI ENTRY
# CI runs these side by side. The three sign-off runs take 7 of the 15 cores and the flow takes 8 threads.
test: model-test four-state four-state-selftest layers3 layers3-selftest layers3-elaborate layers3-elaborate-selftest \
  meco-patch-check synth-names synth-names-selftest vt-share-selftest \
  kit-update-selftest bench coverage mutants flow-ci flow-ci-selftest early check-floorplan check-floorplan-selftest vt-share

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# Every sign-off run empties its folder first, so runs that go side by side each have their own.
bench:
	signoff run $(CONFIG) --only lock,design,bench -j 1 --out build/signoff/compositor.bench

coverage:
	signoff run $(CONFIG) --only coverage -j 1 --out build/signoff/compositor.coverage

mutants:
	signoff run $(CONFIG) --only mutants -j 5 --out build/signoff/compositor.mutants

early: global-place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j 4

# The Vt share is read on the placed database.
vt-share: place

# SIGN-OFF
# Rebuilds every stage whose inputs changed, through the GDS, then runs the whole sign-off with --record and the own
# checks on the routed design. With -k every check runs even when an earlier one fails, and the target then fails.
# The block is one flat level, so there is no flat timing across a hierarchy to check.
# Two lines side by side and no more: the frozen database's sign-off beside the kit-update ECO, which starts from
# the same routed database in a build folder of its own; then the kit-update ECO's sign-off beside the own checks of
# both databases, the metal-only ECO on the kit-update database and its own checks; then the metal-only ECO's
# sign-off beside the hand-off views of all three. The release run of 3aaa4e3 ran both sign-offs at 12 cores each
# beside the ECO on 15 cores, and its ECO sign-off failed the rtl item there, which passed on the same database run
# alone (runs release-1 and rel1-eco-rtl). The ECO's sessions keep their pinned thread count, so their results do not
# depend on the load.
SIGNOFF_JOBS ?= 7

signoff: finish
	status=0; \
	$(MAKE) -k -j 2 signoff-run kit-eco-finish || status=1; \
	$(MAKE) -k -j 2 signoff-eco-run signoff-second-line || status=1; \
	$(MAKE) -k -j 2 signoff-meco-run handoff || status=1; \
	$(MAKE) -k impl-facts impl-facts-eco impl-facts-meco || status=1; \
	exit $$status

# Beside the kit-update ECO's sign-off, one after another.
signoff-second-line:
	status=0; \
	$(MAKE) -k signoff-own-checks || status=1; \
	$(MAKE) -k kit-eco-checks || status=1; \
	$(MAKE) -k meco-checks meco-synth || status=1; \
	exit $$status

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record

# The kit-update ECO starts from the frozen routed database that the run above judged.
signoff-eco-run: kit-eco-finish
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record

# RUN RECORD EXCERPTS
# Worst paths by mode and corner and the IR summaries of both sign-off runs, for runs/: make report-excerpts RUN=name
report-excerpts:
	test -n "$(RUN)"
	mkdir -p runs/excerpts
	python3 scripts/report_excerpts.py build/signoff/compositor --run $(RUN) --commit $$(git rev-parse --short HEAD) \
	  --output runs/excerpts/$(RUN)_frozen.txt
	python3 scripts/report_excerpts.py build/signoff/compositor_eco --run $(RUN) --commit $$(git rev-parse --short HEAD) \
	  --output runs/excerpts/$(RUN)_eco.txt

# Every own check runs even when one before it misses; the target then fails.
signoff-own-checks:
	status=0; \
	$(MAKE) -j1 -k clock-tree-check clock-tree-check-selftest scan-shift scan-shift-selftest four-state check-floorplan \
	  spare-check spare-check-selftest || status=1; \
	$(MAKE) -j1 vt-share VT_SHARE_DB=$(FLOW_BUILD)/6_final.odb -o place || status=1; \
	exit $$status

clean:
	rm -rf build/*
