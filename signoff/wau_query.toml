# Query partition, speed grade 1.125 GHz
include = ["signoff/wau_query.shared.toml", "signoff/wau_query.limits.toml"]
design = "designs/wau_query.json"

[files]
synth = "build/wau_query/synth.v"
def = "build/wau_query/final.def"
gds = "build/wau_query/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grades/1g125.tcl", "constraints/wau_query.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grades/1g125.tcl", "constraints/wau_query.shift.sdc"]

# Port budgets. The east side and the resets are registered at the pins, so the top keeps 75% of
# the cycle on each side. The west ports take the unit's own budgets (360 ps in, 400 ps out) plus
# the top's port buffer and wire (40 ps in, 50 ps out), and rst_async_n comes from the reset
# synchronizer just below the partition. The scan ports get half a cycle outside in the functional
# mode, and every port 30% in the shift mode.
[[timing.port]]
name = "s_frame_*"
modes = ["func"]
input_ns = [0, 0.400]
output_ns = [0, 0.450]

[[timing.port]]
name = "m_result_*"
modes = ["func"]
input_ns = [0, 0.400]
output_ns = [0, 0.450]

[[timing.port]]
name = "rst_async_n"
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 75]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
