include = "signoff/compositor.limits.toml"
design = "design.json"
patience = 4

# A copy of the flow's build folder can be judged with -D flow_build=FOLDER.
[vars]
flow_build = "build/compositor"

[files]
synth = "$flow_build/1_2_yosys.v"
odb = "$flow_build/6_final.odb"
gds = "$flow_build/6_final.gds"

# MODES
# The block is one flat level, so these runs time all of it and no own script is needed for flat timing across levels.
[[mode]]
name = "func"
sdc = ["flow/constraints/compositor.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/compositor.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]   # the bench's model, which starts from random contents

# IR DROP
# Flip-chip bumps of 20 um sit on a 50 um grid for each rail, with the VSS grid offset by half a pitch in both
# directions, so 21 VDD and 18 VSS bumps land on the block. Each bump feeds the M9 strap of its rail that is nearest
# its centre.
[power]
sources.VDD = [
  ["M9", 9.56, 20.5], ["M9", 63.56, 20.5], ["M9", 117.56, 20.5], ["M9", 160.76, 20.5], ["M9", 214.76, 20.5], ["M9", 268.76, 20.5], ["M9", 311.96, 20.5],
  ["M9", 9.56, 70.5], ["M9", 63.56, 70.5], ["M9", 117.56, 70.5], ["M9", 160.76, 70.5], ["M9", 214.76, 70.5], ["M9", 268.76, 70.5], ["M9", 311.96, 70.5],
  ["M9", 9.56, 120.5], ["M9", 63.56, 120.5], ["M9", 117.56, 120.5], ["M9", 160.76, 120.5], ["M9", 214.76, 120.5], ["M9", 268.76, 120.5], ["M9", 311.96, 120.5],
]
sources.VSS = [
  ["M9", 36.56, 45.5], ["M9", 90.56, 45.5], ["M9", 133.76, 45.5], ["M9", 187.76, 45.5], ["M9", 241.76, 45.5], ["M9", 284.96, 45.5],
  ["M9", 36.56, 95.5], ["M9", 90.56, 95.5], ["M9", 133.76, 95.5], ["M9", 187.76, 95.5], ["M9", 241.76, 95.5], ["M9", 284.96, 95.5],
  ["M9", 36.56, 145.5], ["M9", 90.56, 145.5], ["M9", 133.76, 145.5], ["M9", 187.76, 145.5], ["M9", 241.76, 145.5], ["M9", 284.96, 145.5],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst"]
reason = "every burst is 32-byte INCR, so the size and burst type are fixed by the AXI4 profile"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts start on a 32-byte beat and have at most 16 beats, so the low address bits and the high length bits are zero"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "only SLVERR and DECERR, which both set bit 1, mark a beat as an error, and EXOKAY (bit 0 alone) never returns because the block issues no exclusive reads"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_read_port.u_request_fifo.write_gray", "u_axi_read_port.u_request_fifo.read_gray",
        "u_axi_read_port.u_return_fifo.write_gray", "u_axi_read_port.u_return_fifo.read_gray"]
reason = "FIFO pointers in Gray code, which move by one bit a step while both sides run, into the two-stage synchronizers u_write_gray_sync and u_read_gray_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_read_port.u_request_fifo.u_write_handshake.state", "u_axi_read_port.u_request_fifo.u_read_handshake.state",
        "u_axi_read_port.u_return_fifo.u_write_handshake.state", "u_axi_read_port.u_return_fifo.u_read_handshake.state"]
reason = "clear handshake states, whose four codes form a Gray cycle, into the two-stage synchronizers u_write_state_sync and u_read_state_sync"

[[crossing]]
scheme = "qualified"
from = ["u_axi_read_port.u_request_fifo.g_entry[*].stored", "u_axi_read_port.u_return_fifo.g_entry[*].stored"]
reason = "a FIFO word is written on the edge that moves the Gray write pointer, and the reading side takes it only once the synchronized write pointer shows it filled"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
modes = ["func"]
reason = "the reset pins are asynchronous, and each enters only its own domain's three-flop chain, u_reset_core or u_reset_noc"
