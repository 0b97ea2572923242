CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD_PYTHON ?= openroad -python -no_init -no_splash -exit
# Each own check keeps a row under a key without a colon in the pending list while it misses, and removes it once it
# passes. The self-tests write into files of their own.
PENDING_FILE ?= $(CHECKS_ROOT)/signoff/pending

.PHONY: four-state four-state-selftest vt-share vt-share-selftest scan-shift scan-shift-selftest

# FOUR-STATE SIMULATION
four-state:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/four_state.py --build $(CHECKS_BUILD)/four_state --pending $(PENDING_FILE)

# The bad case drops the reset of the status flags, so status must be the output reported unknown.
four-state-selftest:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/four_state_bad.pending
	! $(CHECKS_PYTHON) $(CHECKS_DIR)/four_state.py --build $(CHECKS_BUILD)/four_state_bad \
	  --replace rtl/status_flags.sv=tests/cases/four_state/status_flags_no_reset.sv \
	  --pending $(CHECKS_BUILD)/four_state_bad.pending > $(CHECKS_BUILD)/four_state_bad.txt
	grep -q "^FOUR-STATE FAIL: status unknown at " $(CHECKS_BUILD)/four_state_bad.txt
	grep -q "^four-state  *status unknown at " $(CHECKS_BUILD)/four_state_bad.pending
	@echo "four-state-selftest: the check fails the design with unreset status flags"

# THRESHOLD VOLTAGE SHARE
VT_SHARE_DB ?= $(CHECKS_ROOT)/build/compositor/3_place.odb

vt-share:
	$(CHECKS_OPENROAD_PYTHON) $(CHECKS_DIR)/vt_share.py $(VT_SHARE_DB) --pending $(PENDING_FILE)

# The case at the limit holds 3 SLVT cells in 12 and must pass. The heavy case drops one RVT cell from it. The heavy
# case's miss must leave its row in the pending file, and the pass that follows must take it out.
vt-share-selftest:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/vt_share.pending
	! $(CHECKS_OPENROAD_PYTHON) $(CHECKS_DIR)/vt_share.py $(CHECKS_CASES)/vt_share/slvt_heavy.v \
	  --pending $(CHECKS_BUILD)/vt_share.pending > $(CHECKS_BUILD)/vt_share_heavy.txt
	grep -q "^VT-SHARE FAIL: SLVT is 27.27% of 11 logic cells, above 25%" $(CHECKS_BUILD)/vt_share_heavy.txt
	grep -q "^vt-share  *SLVT is 27.27% of 11 logic cells, above 25%" $(CHECKS_BUILD)/vt_share.pending
	$(CHECKS_OPENROAD_PYTHON) $(CHECKS_DIR)/vt_share.py $(CHECKS_CASES)/vt_share/slvt_at_limit.v \
	  --pending $(CHECKS_BUILD)/vt_share.pending > $(CHECKS_BUILD)/vt_share_limit.txt
	grep -q "^VT-SHARE PASS: SLVT is 25.00% of 12 logic cells" $(CHECKS_BUILD)/vt_share_limit.txt
	! grep -q "^vt-share " $(CHECKS_BUILD)/vt_share.pending
	@echo "vt-share-selftest: the check passes the case at the limit and fails the heavy one"

# SCAN SHIFT SIMULATION
SCAN_SHIFT_NETLIST ?= $(CHECKS_ROOT)/build/compositor/6_final.v
SCAN_SHIFT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SHIFT = $(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py --liberty $(SCAN_SHIFT_LIBERTY)
SCAN_SHIFT_BAD = $(CHECKS_PYTHON) $(CHECKS_CASES)/scan_shift/make_bad_netlist.py

scan-shift:
	$(SCAN_SHIFT) $(SCAN_SHIFT_NETLIST) --build $(CHECKS_BUILD)/scan_shift --pending $(PENDING_FILE)

# The bad netlists are derived from the good one. The swapped case crosses chains 3 and 5 mid-way, so that chain 3
# ends on scan_out[5]. The held case ties SE of one flop in chain 5 low, which only the simulation can see.
scan-shift-selftest:
	mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	$(SCAN_SHIFT_BAD) --fault swap $(SCAN_SHIFT_NETLIST) $(CHECKS_BUILD)/scan_shift_bad/swapped.v
	rm -f $(CHECKS_BUILD)/scan_shift_bad/swapped.pending
	! $(SCAN_SHIFT) $(CHECKS_BUILD)/scan_shift_bad/swapped.v --build $(CHECKS_BUILD)/scan_shift_swapped \
	  --pending $(CHECKS_BUILD)/scan_shift_bad/swapped.pending > $(CHECKS_BUILD)/scan_shift_swapped.txt
	grep -q "^SCAN-SHIFT FAIL: chain 3 reaches scan_out\[5\] instead of scan_out\[3\]" $(CHECKS_BUILD)/scan_shift_swapped.txt
	grep -q "^scan-shift  *chain 3 reaches scan_out\[5\]" $(CHECKS_BUILD)/scan_shift_bad/swapped.pending
	$(SCAN_SHIFT_BAD) --fault hold $(SCAN_SHIFT_NETLIST) $(CHECKS_BUILD)/scan_shift_bad/held.v
	! $(SCAN_SHIFT) $(CHECKS_BUILD)/scan_shift_bad/held.v --build $(CHECKS_BUILD)/scan_shift_held \
	  > $(CHECKS_BUILD)/scan_shift_held.txt
	grep -q "^SCAN-SHIFT FAIL: chain 5 mismatch in " $(CHECKS_BUILD)/scan_shift_held.txt
	@echo "scan-shift-selftest: the check fails the netlist with crossed chains and the one with a flop out of shift"

# SPARE CELLS
# Every spare group whole, with its masters and its tie nets, and the readiness figures. On the metal-only ECO's
# database the spares it uses are listed, not failed.
SPARE_CHECK_DB ?= $(CHECKS_ROOT)/build/compositor/6_final.odb
SPARE_CHECK_ARGS ?=
SPARE_CHECK_KEY ?= spare-cells
SPARE_CHECK = $(CHECKS_OPENROAD_PYTHON) $(CHECKS_DIR)/spare_cells.py

.PHONY: spare-check spare-check-selftest

spare-check:
	$(SPARE_CHECK) $(SPARE_CHECK_DB) $(SPARE_CHECK_ARGS) --report $(basename $(SPARE_CHECK_DB))_spare_windows.txt \
	  --pending $(PENDING_FILE) --pending-key $(SPARE_CHECK_KEY)

# The bad database has one spare resized and one spare input taken off its tie net.
SPARE_BAD_DB = $(CHECKS_BUILD)/spare_bad.odb

spare-check-selftest:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(SPARE_BAD_DB) $(CHECKS_BUILD)/spare_bad.pending
	$(FLOW_BACKEND_ORFS) run FLOW_CHECK_DB=$(SPARE_CHECK_DB) SPARE_BAD_DB=$(SPARE_BAD_DB) \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/spare_plant_fault.tcl RUN_LOG_NAME_STEM=spare_plant_fault > /dev/null
	! $(SPARE_CHECK) $(SPARE_BAD_DB) --pending $(CHECKS_BUILD)/spare_bad.pending > $(CHECKS_BUILD)/spare_bad.txt
	grep -q "^SPARE-CELLS FAIL: .*spare_00_00_nand2_0 is NAND2x2_ASAP7_75t_L" $(CHECKS_BUILD)/spare_bad.txt
	grep -q "spare_00_00_nor2_0/A on None" $(CHECKS_BUILD)/spare_bad.txt
	grep -q "^spare-cells  *.*spare_00_00_nand2_0 is NAND2x2" $(CHECKS_BUILD)/spare_bad.pending
	@echo "spare-check-selftest: the check fails a resized spare and a spare taken off its tie net"
