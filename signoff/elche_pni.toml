include = "signoff/elche_pni.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/elche_pni/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# SRAM models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# Drivers and loads of the remaining ports, in both modes
# Every input is driven by BUFx2 and every output carries 4 fF, except IQ out with 10 fF.
[[timing.port]]
name = "iq_out_*"
modes = ["shift"]
load_ff = 10

# Scan ports carry no data in func mode; small budgets keep them constrained without an exception.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Drop analysis
# Feed points from scripts/bump_points.tcl on the routed database; the window starts after the table loads.
[power]
workload = "test=workload"
from_ns = 90800
sources.VDD = [["M9", 22.760, 25.000], ["M9", 22.760, 75.000], ["M9", 73.160, 25.000], ["M9", 73.160, 75.000], ["M9", 123.560, 25.000], ["M9", 123.560, 75.000], ["M9", 173.960, 25.000], ["M9", 173.960, 75.000]]
sources.VSS = [["M9", 47.960, 50.000], ["M9", 47.960, 100.000], ["M9", 98.360, 50.000], ["M9", 98.360, 100.000], ["M9", 148.760, 50.000], ["M9", 148.760, 100.000], ["M9", 199.160, 50.000], ["M9", 199.160, 100.000]]

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_regs.acknowledge_q", "u_regs.alive_q"]
reason = "four-phase request, acknowledge and core status, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request word held from the start of a transfer until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_error", "u_regs.response_data"]
reason = "response word held from the acknowledge until the next access ends"

# Functional inputs in shift mode
[[crossing]]
scheme = "other"
from = ["iq_in_valid", "iq_in_i", "iq_in_q", "sync", "ring_in_valid", "ring_in_data", "ring_out_ready"]
modes = ["shift"]
reason = "functional inputs are held static while the chains shift; shift.sdc bounds them without a clock"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "outside pins; each reaches only its reset synchronizer"

# Reset forcing of the crossing signals
[[crossing]]
scheme = "reset"
from = ["u_reset_sync.release_q[1]", "u_ring_reset_sync.release_q[1]"]
modes = ["func", "shift"]
reason = "each side's asynchronous reset forces its req or alive low at once, into the other side's two-flop synchronizer"
