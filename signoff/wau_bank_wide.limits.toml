# The wide-memory derivative: the bank on two fakeram7_256x256 in place of four fakeram_256x128,
# at 1.125 GHz. The memory power keeps the specification's 4 mW per 256x128, per bit: 8 mW per 256x256.
kind = "block"
kit = "asap7"
cells = 10400

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram7_256x256 = 8.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
