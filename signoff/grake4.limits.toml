# Burin-GRAKE four-delay derivative (grake4) limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size at four delays: 13% under the six-delay plan (specification, Sizes and time units)
cells = 54000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 36 times the chip rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.234
uncertainty_ns = [0.05, 0.22]

# register-port clock, 30.72 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# finger stream
[[timing.port]]
name = "fin_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# soft-symbol stream
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 14.6]
output_ns = [0.0, 14.6]

# one RLS update every 16 chips
[[goal]]
figure = "bench_update_cycles"
max = 576

# weights of a pilot symbol ready within one window
[[goal]]
figure = "bench_weight_latency_cycles"
max = 9216

# 15 soft symbols every 16 chips
[[goal]]
figure = "bench_symbols_per_slot"
min = 15
