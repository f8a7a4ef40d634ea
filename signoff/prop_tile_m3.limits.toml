kind = "block"
kit = "asap7"
cells = 70000

[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_latency_cycles"
max = 275

[[goal]]
figure = "bench_cells_per_kcycle"
min = 1000
