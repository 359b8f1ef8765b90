# Constraints that only the flat view of the top needs, read by the own flat-timing check after the mode's SDC.
# Flat, the partitions' link-to-core crossings are visible as paths from each link clock to clk_core. The
# partition's own SDC bounds them to one core period and checks no hold on them (their synchronizers take the
# crossing); the same two exceptions stand here for each copy. The top's SDCs leave them out, because the
# partitions' timing models hold no path from a link clock to clk_core.
for {set port 0} {$port < 8} {incr port} {
  set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_lnk$port] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_lnk$port] -to [get_clocks clk_core]
}
