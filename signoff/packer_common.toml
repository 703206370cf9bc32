# Gather return packer, top level: modes, port budgets, macros, power, scan and crossings

[[mode]]
name = "func"
sdc = ["flow/constraints/packer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/packer_shift.sdc"]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "ingress*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "open_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "release_*"
modes = ["shift"]
output_ns = [0.0, 0.445]
load_ff = 4

[[timing.port]]
name = "egress_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 4

# Scan ports, a fifth of the shift period for the tester
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4

# Resets and scan enable, bounded or held by the SDC
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Hardened bank, eight placements of one abstract
[[macro]]
name = "bank"
lef = "$bank_views/bank.lef"
gds = "$bank_views/6_final.gds"
lib = { slow = "$bank_views/bank_slow.lib", typical = "$bank_views/bank_typ.lib", fast = "$bank_views/bank_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Feed points come from the included bump table. The register files sit
# inside the banks, whose own sign-off runs give their power.
[power]
mode = "func"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after floorplan and its five chains are stitched by location after global placement"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each sampled only by its two-flop synchronizer in reset_control"

# Ring and core bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge/request$*", "u_ring_bridge/acknowledge$*"]
reason = "the bridge handshake, request into ring_clk and acknowledge into clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge/up_hold*", "u_ring_bridge/down_hold*"]
reason = "holding registers, loaded before the request or acknowledge changes and read only after it is synchronized"

# Release 1.2's timing targets, above the specification's zero
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005
