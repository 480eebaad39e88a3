# Greenling-A2A port slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze, from 52% utilization
[[goal]]
figure = "die_area_um2"
max = 20700
