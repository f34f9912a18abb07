# tau_tile: the classifier tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 52000                      # twice the tile's estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0                  # the tile's share of the block's 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_max_tile_latency_cycles"     # first candidate in to last tau out, without contention
max = 60

[[goal]]
figure = "bench_event_interval_cycles"       # cycles between events in the sustained workload run
max = 24

[[goal]]
figure = "die_area_um2"                      # the outline at RTL freeze: 130.0 x 99.6 um, 58% starting utilization
max = 12960
