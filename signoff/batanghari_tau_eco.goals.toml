# targets of release 1.2, the ECO on release 1.1's final layout
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cells_moved"
max = 0

# twice the cone that synthesis gives for the change: 663 cells and 65
# registers and clock gates (build/eco/cones.tcl)
[[goal]]
figure = "cells_added"
max = 1456

[[goal]]
figure = "clock_latency_ns"
max = 0.800
