# Planned clk_core latency offsets of rmg_top, in ps against the mean arrival at its registers at SS

level = "rmg_top"
clock = "clk_core"
corner = "SS"
# Each offset stays within the specification's 150 ps, and each achieved latency within 25 ps of it.
limit_ps = 150
tolerance_ps = 25

[[group]]
name = "sram_clock_pins"
offset_ps = -100
pins = [
  "u_rob.g_pair*.u_sram_*.u_macro/rclk",
  "u_rob.g_pair*.u_sram_*.u_macro/wclk",
  "u_wbuf.g_bank*.u_bank.u_sram_*.u_macro/rclk",
  "u_wbuf.g_bank*.u_bank.u_sram_*.u_macro/wclk",
]
reason = """
A read takes about 240 ps at SS (218 ps typical, derated by 10%), and its data must reach the R register in the
west strip, or the req_* registers at a port's inner edge, in the same cycle. The macros sit far out on the
trunk, so their pins would land late without the offset. The write side moves with the read side because both
clocks of the macro come from one pin of the wrapper.
"""

[[group]]
name = "tag_allocator"
offset_ps = 100
pins = [
  "u_rob.alloc_pointer*_reg/CLK",
  "u_rob.alloc_ready_reg/CLK",
]
reason = """
ARVALID reaches the top 400 ps into the cycle, and the AR handshake must step the allocation pointer and decide
ARREADY for the next cycle. The pointer's own next-state logic is short, so the 100 ps are taken from the path
that leaves these registers, which then keeps about 690 ps.
"""

[[group]]
name = "retire_pointer"
offset_ps = 100
pins = [
  "u_rob.retire_pointer*_reg/CLK",
]
reason = """
RREADY reaches the top 400 ps into the cycle, and the last beat's handshake must step the retire pointer. The
path from the pointer to the next SRAM read address then keeps about 660 ps, which is ample for a 6-bit
increment and a multiplexer.
"""
