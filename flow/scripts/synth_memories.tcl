# Sourced by the flow's canonicalisation step, right after the RTL is read (SYNTH_CANONICALIZE_TCL).
#
# The fetch scheduler keeps its per-job and per-layer state in unpacked arrays (job_done[12] of 8 bits and the like).
# The stock synthesis script treats them as memories and, before mapping them to registers, merges parallel write
# ports into wider words: twelve 8-bit jobs become three or four 32-bit words, and the registers are then named by
# word and bit (job_done[1][0] is job 4, bit 0). The sign-off's rtl check pairs registers by name, so those names pair
# the wrong bits. Mapping every array to registers here, before any merging, keeps one register per RTL element and
# bit under the RTL's own name. The block has no memory that should stay one: its line buffers are SRAM macros.
yosys memory_collect
yosys memory_map
yosys opt_clean
