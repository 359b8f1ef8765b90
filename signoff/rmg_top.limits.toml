kind = "block"
kit = "asap7"
# planned size 51,000 logic cells, corrected at RTL freeze from the first estimate of 17,000; the size bar,
# 1.5 times cells, is twice the planned size
cells = 68000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.8888

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_lnk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lnk*"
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

[power]
macro_mw.fakeregfile_128x64 = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_write_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_link_flits_per_kcycle"
min = 1000

# outline at RTL freeze: 3:1 at 52% utilization, partitions and SRAMs counted as placed area
[[goal]]
figure = "die_area_um2"
max = 156000
