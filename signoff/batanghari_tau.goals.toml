# targets of release 1.3 beyond the specification's limits: the top laid out
# afresh from the RTL that carries the event number and EVENT_COUNT
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_latency_ns"
max = 0.800

# release 1.2's 183.9 mW plus 1%, with the bench's workload activity at TT
[[goal]]
figure = "power_mw"
max = 185.7
