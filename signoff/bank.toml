# Gather return packer, bank partition
include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/results/asap7/bank/base/1_2_yosys.v"
odb = "build/bank/results/asap7/bank/eco/6_final.odb"
gds = "build/bank/results/asap7/bank/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Port budgets set at the top for all eight placements. The least of them
# (scan ports in functional mode, half of a core period) binds every port.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
load_ff = 4

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]

[[timing.port]]
name = "open_*"
modes = ["func"]
input_ns = [0.0, 0.5333]

[[timing.port]]
name = "read_*"
modes = ["func"]
input_ns = [0.0, 0.5333]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5333]

[[timing.port]]
name = "done_window"
modes = ["func"]
output_ns = [0.0, 0.5333]

[[timing.port]]
name = "word_*"
modes = ["func"]
output_ns = [0.0, 0.5333]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers: the top's clock tree ends in a BUFx8, data in a BUFx4
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "lane*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "open_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "read_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after floorplan and stitched by location after global placement"

# Ring and core bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request$*", "u_bridge.acknowledge$*"]
reason = "the bridge handshake, request into ring_clk and acknowledge into clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.up_hold*", "u_bridge.down_hold*"]
reason = "holding registers, loaded before the request or acknowledge changes and read only after it is synchronized"

# Release 1.2's hold target, above the specification's zero
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005
