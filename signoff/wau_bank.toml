# Bank partition, hardened once and placed four times, speed grade 1.125 GHz
include = ["signoff/wau_bank.shared.toml", "signoff/wau_bank.limits.toml"]
design = "designs/wau_bank.json"

[files]
synth = "build/wau_bank/synth.v"
def = "build/wau_bank/final.def"
gds = "build/wau_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grades/1g125.tcl", "constraints/wau_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grades/1g125.tcl", "constraints/wau_bank.shift.sdc"]

# Port budgets, for the worst of the four positions. Own inputs reach their register within 25% of
# the cycle and own outputs reach the pin within 25%, so the top keeps 75% on each side. Feedthroughs
# are bounded pin to pin in the SDC and are not held to these, but for the write address and data,
# whose east pins keep 5% so that the crossing gets 20% after the 75% input delay. The scan ports get half a cycle
# outside in the functional mode, and every port 30% in the shift mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "wr_*_out"
modes = ["func"]
output_pct = [0, 5]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 75]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "wr_*_out"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
