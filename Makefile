# Troctolite compositor block: build, checks and sign-off.

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/compositor.toml
NUM_CORES ?= 8

.PHONY: all test model-test bench mutants early check-floorplan check-floorplan-selftest signoff signoff-run \
  signoff-own-checks clean

all: test

include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk

# CI ENTRY
test: model-test four-state four-state-selftest vt-share-selftest bench flow-ci flow-ci-selftest early check-floorplan \
  check-floorplan-selftest vt-share

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage

early: flow-ci
	signoff run $(CONFIG) --early $(PLACED_ODB)

# The Vt share is read on the placed database.
vt-share: place

# SIGN-OFF
# Rebuilds every stage whose inputs changed, through the GDS, then runs the whole sign-off with --record and the own
# checks on the routed design. With -k every check runs even when an earlier one fails, and the target then fails.
# The block is one flat level, so there is no flat timing across a hierarchy to check.
SIGNOFF_JOBS ?= 12

signoff: finish
	$(MAKE) -k signoff-run signoff-own-checks

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record

# Every own check runs even when one before it misses; the target then fails.
signoff-own-checks:
	status=0; \
	$(MAKE) -k clock-tree-check clock-tree-check-selftest scan-shift scan-shift-selftest four-state check-floorplan \
	  || status=1; \
	$(MAKE) vt-share VT_SHARE_DB=$(FLOW_BUILD)/6_final.odb -o place || status=1; \
	exit $$status

clean:
	rm -rf build/*
