# Greenling-A2A top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "axi_rdata*"
modes = ["func"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = "axi_wdata*"
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_read_beat_pct"
min = 95

[[goal]]
figure = "bench_write_beat_pct"
min = 95

[[goal]]
figure = "bench_link_word_pct"
min = 97

# Outline at RTL freeze: eight slices at 52% utilization, their channels and the top's strip
[[goal]]
figure = "die_area_um2"
max = 324000
