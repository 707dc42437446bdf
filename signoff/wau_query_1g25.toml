# Query partition, speed grade 1.25 GHz
include = ["signoff/wau_query.shared.toml", "signoff/wau_query_1g25.limits.toml"]
design = "designs/wau_query_1g25.json"

[files]
synth = "build/1g25/wau_query/synth.v"
def = "build/1g25/wau_query/final.def"
gds = "build/1g25/wau_query/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grades/1g25.tcl", "constraints/wau_query.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grades/1g25.tcl", "constraints/wau_query.shift.sdc"]

# Port budgets. The east side and the resets are registered at the pins, so the top keeps 75% of
# the cycle on each side. The west ports take the unit's own budgets (360 ps in, 400 ps out) plus
# the top's port buffer and wire (60 ps in with the inputs' hold delay on the leg, 50 ps out), and rst_async_n comes from the reset
# synchronizer just below the partition. The scan ports get half a cycle outside in the functional
# mode, and every port 30% in the shift mode.
[[timing.port]]
name = "s_frame_*"
modes = ["func"]
input_ns = [0, 0.420]
output_ns = [0, 0.450]

[[timing.port]]
name = "m_result_*"
modes = ["func"]
input_ns = [0, 0.420]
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

# At 1.25 GHz every input's least delay is 30 ps (3.75%), which the top keeps at the query's east
# inputs with room to spare
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [3.75, 75]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.3, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
