# Braeburn-LLR: the specification's limits for braeburn_llr_eco1, the first
# metal-only change on the released base. They are the block's limits, and
# the change's own targets follow them: spare cells only, so no cell of the
# start database is added, removed, moved or resized. The start database,
# the [frozen] table and its exceptions follow the implementation and stay
# in signoff/braeburn_llr_eco1.toml.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis power of the macros, per instance.
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 1.5 }

# Clocks: main 800 MHz, AXI divided by two, scan shift 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.04]

# Port budgets outside the block, from the mean clock arrival.
[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["sw_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# 1.1 ns of the 2.5 ns AXI period, the same share of clk for axi_clk_en.
[[timing.port]]
name = ["s_axi_*", "axi_*"]
modes = ["func"]
input_pct = [0.0, 44.0]
output_pct = [0.0, 44.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 44.0]
output_pct = [0.0, 44.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 44.0]
output_pct = [0.0, 44.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline: a 2:1 die with its long edge south, sized for 56% starting
# utilization of cells and macros over the core.
[[goal]]
figure = "die_area_um2"
max = 29200

# Throughput and latency at full width, from the workload run.
[[goal]]
figure = "bench_tx_gbps"
min = 409.6

[[goal]]
figure = "bench_rx_gbps"
min = 409.6

[[goal]]
figure = "bench_tx_latency_cycles"
max = 7

[[goal]]
figure = "bench_ack_latency_cycles"
max = 11

# Metal-only change: the frozen check's counts against the start database.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
