# Rendezvous-RXL sign-off limits

kind = "block"
kit = "asap7"

# planned size, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeregfile_64x64 = 0.8 }

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# clock, scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PHY halves, south edge
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.376]

# channel outputs, north edge
[[timing.port]]
name = "ch_*"
modes = ["func"]
output_ns = [0.0, 0.423]

# credit returns and replay requests, east edge
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# pass-through, west in and east out
[[timing.port]]
name = "noc_in_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "noc_out_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# AXI4-Lite, east edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.753]
output_ns = [0.0, 0.753]

# sustained ingress rate of the workload run
[[goal]]
figure = "bench_ingress_gbps"
min = 68.0

# egress rate under bank conflicts, recorded
[[goal]]
figure = "egress_share_of_ingress"
value = "bench_egress_gbps / bench_ingress_gbps"

# first slot on an idle channel, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

# outline fixed at RTL freeze, 213.462 x 171.180 um: 1.25:1 at 51% starting utilization
[[goal]]
figure = "die_area_um2"
max = 36541
