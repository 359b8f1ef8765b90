kind = "block"
kit = "asap7"
# planned size 20,000 cells; the size bar, 1.5 times cells, is about twice the planned size
cells = 27000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.8888

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 2:1 at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 7850
