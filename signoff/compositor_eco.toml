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
# The ECO swaps threshold-voltage flavours, which share their layout, so no swapped cell moves, no pin of a cell
# changes and no wire is routed again. The outline, the pins, their order and every macro stay as frozen, so nothing
# is listed under except.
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

[[goal]]
figure = "nets_rerouted"
max = 0
