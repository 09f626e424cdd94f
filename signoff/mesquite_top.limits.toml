# Top level limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 16,000 cells of the top's own logic
cells = 32000

# Share of the 3% drop budget
[limits]
ir_drop_pct = 2.0

# Signals to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro power
[power.macro_mw]
fakeram7_256x256 = 3.0
fakeregfile_64x64 = 0.8
fakeregfile_128x64 = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "port_clk*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.200]

# Scan shift clock on every tree
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Host side
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MAC side
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and scan ports in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, lowest port over the workload's steady window
[[goal]]
figure = "bench_tx_bits_per_port_cycle"
min = 128

[[goal]]
figure = "bench_rx_bits_per_port_cycle"
min = 128

# Reclaim rate under full-rate enqueue on every port
[[goal]]
figure = "bench_reclaim_cycles_per_cell"
max = 2.0

# Outline at RTL freeze: eight partitions in a row with 8 um channels under the data banks
[[goal]]
figure = "die_area_um2"
max = 167200
