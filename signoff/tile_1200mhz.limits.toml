kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# supply figures at 1.2 GHz: the requirements' 4 and 2 mW at 1.0 GHz, scaled with the clock
[power]
macro_mw = { fakeram_256x128 = 4.8, fakeram_256x64 = 2.4 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 27200

# at TT on the workload run, release 1.2's 49.5 mW at the same energy per cycle
[[goal]]
figure = "power_mw"
max = 59.4
