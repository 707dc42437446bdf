# The 1.25 GHz speed grade: the limits of the 1.125 GHz grade with an 800 ps core clock
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
