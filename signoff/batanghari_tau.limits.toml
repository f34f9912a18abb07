# batanghari_tau: the top level, eight tau_tile instances and eight SRAMs
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the block's 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["rgn*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["tau_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_max_block_latency_cycles"    # event's last region word in to its last tau out, without contention
max = 84

[[goal]]
figure = "bench_event_interval_cycles"       # cycles between events in the sustained workload run
max = 24

[[goal]]
figure = "die_area_um2"                      # the outline at RTL freeze: 1142.4 x 199.8 um, the strip that the tiles' 58% starting utilization gives
max = 228300
