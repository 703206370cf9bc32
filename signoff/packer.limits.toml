# Gather return packer, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 0.8888

# Core clock 1.125 GHz, ring clock 200 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress: the channel controllers abut
[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Line open and release: the gather issuer sits across the die
[[timing.port]]
name = "open_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "release_*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 4

# Flit egress
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 4

# Clock pins
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

# Static IR drop: 3% per rail in all, 2.2% of it at this level
[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency from the testbench workload
[[goal]]
figure = "bench_spread_elements_per_kcycle"
min = 4000

[[goal]]
figure = "bench_random_elements_per_kcycle"
min = 3000

[[goal]]
figure = "bench_drain_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_write_to_flit_cycles"
max = 10

# Outline at RTL freeze: eight banks at 53% starting utilization, strips and
# channels as placed, 2:1 (423.36 x 211.68 um)
[[goal]]
figure = "die_area_um2"
max = 89620
