# Planned clk_core latency offsets of rmg_top, in ps against the mean arrival at its registers at SS

level = "rmg_top"
clock = "clk_core"
corner = "SS"
# Each offset stays within the specification's 150 ps, and each achieved latency within 25 ps of it.
limit_ps = 150
tolerance_ps = 25

[[group]]
name = "sram_read_clock_pins"
offset_ps = -100
pins = [
  "u_rob.g_pair*.u_sram_*.u_macro/rclk",
]
reason = """
A read takes about 240 ps at SS (218 ps typical, derated by 10%), and the reorder buffer's read data must reach
the R register in the west strip in the same cycle. The write buffer banks' read clocks are not in the schedule:
their data stops at each bank's request register beside the macros, and their read enable comes from the
partition's req_ready within the cycle, so an early read clock there sets the early end of the skew at the partition's port registers. The
write clock pins (wclk) sit at the registers' mean, because the write data, mask, address and enable come from
the write buffer's row register and the commit queue across the band, and an early wclk would take its lead
straight off those paths.
"""

[[group]]
name = "tag_allocator"
offset_ps = 100
pins = [
  "alloc_tag*_reg/CLK",
  "alloc_ready_reg/CLK",
  "u_rob.alloc_pointer*_reg/CLK",
]
reason = """
ARVALID reaches the top 400 ps into the cycle, and the AR handshake must step the allocation pointer and decide
ARREADY for the next cycle. Synthesis names the pointer's low six bits after the tag that they give (alloc_tag).
The pointer's own next-state logic is short, so the 100 ps are taken from the paths that leave these registers:
the tag into the AR stage of the AXI4 slave and the table write, and ARREADY to its pin, which keeps about 362 ps
of the 461.8 ps that the AXI4 output budget leaves inside the block.
"""

[[group]]
name = "retire_pointer"
offset_ps = 100
pins = [
  "u_rob.retire_pointer*_reg/CLK",
]
reason = """
RREADY reaches the top 400 ps into the cycle, and the last beat's handshake must step the retire pointer. The
pointer feeds only its own increment and the distance to the allocation pointer that decides ARREADY, whose
registers lag by the same 100 ps, so nothing is taken from any path that leaves it.
"""
