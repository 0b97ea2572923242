include = ["signoff/compositor.limits.toml", "signoff/compositor.common.toml"]
design = "design.json"
patience = 4

# The kit-update ECO on the frozen routed database (make kit-eco). The update's files are derived from the installed
# kit into build/kitupdate by scripts/kit_update.py.
[vars]
flow_build = "build/eco"
frozen_build = "build/compositor"

[files]
synth = "$frozen_build/1_2_yosys.v"
odb = "$flow_build/6_final.odb"
gds = "$flow_build/6_final.gds"

# CORNERS
# The update raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7, in the extraction rules of every corner.
[[corner]]
name = "SS"
rcx = "build/kitupdate/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kitupdate/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kitupdate/rcx_patterns.rules"

# FROZEN DESIGN
# The ECO swaps threshold-voltage flavours, which share their layout, and splits each net left over the slew limit
# by a buffer placed where filler cells stood (scripts/eco_split.tcl). Logic allows that buffer; no other cell moves,
# and the ports, pins, outline and macros stay as frozen. The split's route is done again in detail from the kept
# global route, so every signal net's wires may differ (figure nets_rerouted).
[frozen]
start = "$frozen_build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
reason = "the kit update goes in by ECO on the frozen routed database, with the outline, pins and macros as frozen"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
