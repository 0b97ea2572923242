FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_CONFIG_DIR)/..)

# DESIGN
export DESIGN_NAME = compositor
export DESIGN_NICKNAME = compositor
export PLATFORM = asap7
# Expanded once, because the stock makefiles expand it about 60 times in each make and every expansion starts Python.
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(FLOW_CONFIG_DIR)/constraints/compositor.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCRIPTS = $(FLOW_CONFIG_DIR)/scripts
# The stock reports time every stage at length. placed_timing.tcl and the sign-off report what is read.
export SKIP_REPORT_METRICS = 1

# LIBRARIES
# LVT comes first, so flops, tie cells and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The SRAM's single typical view serves both corners. flow.mk writes the fast corner's copy under another library
# name, because the timer reads a library only once.
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(OBJECTS_DIR)/fakeram_256x128_fast.lib

# SYNTHESIS
# Synthesis maps at the slow corner and at the clk_core period read from the SDC.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' $(SDC_FILE))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/synth_units.tcl
# Arrays become registers under their RTL names before synthesis can merge them into wider words.
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_canonicalize.tcl

# FLOORPLAN
# The outline is frozen at the one that place-4 derived from the frozen RTL's netlist. Deriving it again from a later
# synthesis moved the die to 328.320 um wide (route-2). OUTLINE_* size the core when no outline is given.
export DIE_AREA = 0 0 327.456 166.320
export CORE_AREA = 2.16 2.16 325.296 164.160
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 2
export OUTLINE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_CHANNEL = 9
export MACRO_GAP = 30
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
# Spare groups go in before global placement, one to each cell of a grid of at most 20 um pitch where rows cover a
# fifth of the cell (spare_cells.tcl). The spare flops take the clock of the registers around them at the chain
# stitch (spare_clock.tcl).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PITCH = 20
export SPARE_MIN_ROWS = 0.2
export SPARE_CLOCK_NEIGHBOURS = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/read_constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/read_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_post.tcl
export SCAN_CHAINS = 16

# CLOCK TREE
# An own trunk and H-tree carry clk_core from the southwest corner to four taps, and own three-level trees below them
# end on the clock gates, cloned for each group of 16 registers, and on leaf buffers for the free registers. The stock
# builder grows only the clk_noc tree. The post hook balances the branches, reads the SDC again with the tree built,
# hangs the SRAM clock pins on the register trees and repairs timing, so the stock repair after the tree is skipped.
# SLVT buffers carry the clock, and the gates stay LVT.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_PITCH = 110
export CLOCK_TRUNK_WIDTH = M6 0.16 M7 0.032
export CLOCK_TRUNK_SPACING = M6 0.064 M7 0.064
export CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export CLOCK_GATE_LOADS = 16
export CLOCK_ENABLE_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_ENABLE_LOADS = 8
export CLOCK_ENABLE_SPAN = 40
export CLOCK_LEAF_CELL = BUFx12_ASAP7_75t_SL
export CLOCK_LEAF_LOADS = 20
export CLOCK_BRANCH_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_BRANCH_LOADS = 12
export CLOCK_SPLIT_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_SPLITS = 4
export CLOCK_GROUP_SPAN = 40
export CLOCK_BRANCH_SPAN = 40
export CLOCK_SPLIT_SPAN = 100
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STEP = 30
export CLOCK_SRAM_CELL = BUFx8_ASAP7_75t_L
export CLOCK_SRAM_LEAD = 40
export CLOCK_SRAM_REACH = 60
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 60
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Filler cells go in after detailed routing, so decap cells, whose shapes can break spacing to routed wires, are
# left out.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
# The post hook balances the tree again, stitches the chains again and then repairs, so the stock repair is skipped.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# A leaf clock net whose global route is longer than CLOCK_DETOUR_RATIO times its half-perimeter plus
# CLOCK_DETOUR_SLACK um is split at its widest gap (clock_detour.tcl), in up to CLOCK_DETOUR_ROUNDS rounds. In release-3
# one gate clone's net ran 112 um for 36 um and broke the clock slew limit at TT; routed leaf nets of release-2 and
# release-3 run up to 2.0 times their half-perimeter otherwise.
export CLOCK_DETOUR_RATIO = 1.8
export CLOCK_DETOUR_SLACK = 10
export CLOCK_DETOUR_ROUNDS = 2
export GLOBAL_ROUTE_SLEW_MARGIN = 30
# The repair at global route also buffers every net longer than this. In run spare-5 the global route's estimate read
# under two thirds of the routed slew on the long nets that broke the limit (beat[231] D: 137 um on M2 from a BUFx3,
# under 150 ps estimated and 329 ps routed; the return FIFO's scan-enable nets from BUFx24 repeaters, 159 and 194 um,
# 190 ps estimated and 315 to 330 ps routed), while it followed the routed slew elsewhere (slew-probe-1). Run spare-5
# routed 558 nets over 100 um; in run spare-6 the repair found 511 long wires, inserted 996 buffers for slew and
# length together (497 in spare-5), and the routed base signed off.
export GLOBAL_ROUTE_MAX_WIRE_UM = 100
# The scan_in port buffers become delay cells at global route (grt_post.tcl).
export SCAN_IN_BUFFER_CELL = HB4xp67_ASAP7_75t_R
# Paths from input ports are repaired at global route as if each input's minimum delay were this much earlier
# (grt_post.tcl), since run spare-3's AXI read-data inputs lost about 12 ps of hold from there to the routed database.
export INPUT_HOLD_GUARD_PS = 15
# A register output net whose loads read over this slew with placement parasitics gets a buffer of this kind at
# its driver at global route (grt_post.tcl), since the kit-update ECO cannot make a flip-flop faster.
export REGISTER_NET_SLEW_PS = 180
export REGISTER_NET_BUFFER_CELL = BUFx4f_ASAP7_75t_L
# Hold is repaired at global route with the same 10 ps of margin as after the tree. Run backend-1's routed hold came
# out up to 34 ps below the global-route estimate, but a larger margin is out of reach for the repair: 35 ps left
# 12,196 endpoints and 20 ps 7,346, mostly scan inputs, fixed at about one buffer a step and 60 steps a minute (run
# route-1). A repair on the routed database does not work yet (run repair-1).
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ECO
# The hold ECO on the routed database swaps threshold-voltage flavours along each endpoint's worst hold path until
# it has this much hold slack at every corner, keeping at least the setup margin on every path it slows. Hold inside
# the block has read 4 to 6 ps worse in flat chip timing, and the sign-off read up to 0.2 ps less than the ECO; release
# 1.2 keeps release 1.1's +6.1 ps, so the ECO aims at 7 ps (run spare-3 ended at +5.9 ps on clk_core with 6). The
# setup swaps before it (backend.mk) bring the slow corner to 15 ps where they can, and no hold swap may then take a
# path below 10 ps, which keeps release-4's +9.9 ps.
export ECO_HOLD_MARGIN_PS = 7
# The hold sessions list the endpoints under the margin again after each pass of swaps, up to this many passes.
export ECO_HOLD_PASSES = 4
export ECO_SETUP_MARGIN_PS = 10

# FINISHING
# Static IR drop is judged at sign-off with the bump pads as sources. The flow's own analysis, which feeds every M9
# strap, is skipped.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
