kind = "block"
kit = "asap7"
cells = 100000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# IQ stream and sync
[[timing.port]]
name = "iq_in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sync"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "iq_out_*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeram7_256x32 = 1.8 }

# Throughput from the workload run at R = 10
[[goal]]
figure = "bench_block_cycles"
max = 2560

[[goal]]
figure = "bench_underflows"
max = 0

# Outline at RTL freeze: the 2:1 die at 56% starting utilization, 222.48 x 111.24 um
[[goal]]
figure = "die_area_um2"
max = 24749

# Workload power at TT for release 1.1: 20% below release 1.0's 103.2 mW
[[goal]]
figure = "power_mw"
max = 82.0
