# Gather return packer, bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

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

# Static IR drop: 3% per rail in all, 0.8% of it inside the bank
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each 128x64 register-file macro draws 2.5 mW
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Outline at RTL freeze: the synthesized bank at 53% starting utilization
# (84.672 x 73.44 um)
[[goal]]
figure = "die_area_um2"
max = 6220
