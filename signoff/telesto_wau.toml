# Unit top, with the partitions as hardened blocks, speed grade 1.125 GHz
include = ["signoff/telesto_wau.shared.toml", "signoff/telesto_wau.limits.toml"]
design = "design.json"

# The merged GDS holds every partition, so the decks and extraction take longer than at a partition
patience = 3

[files]
synth = "build/telesto_wau/synth.v"
def = "build/telesto_wau/final.def"
gds = "build/telesto_wau/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grades/1g125.tcl", "constraints/telesto_wau.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/telesto_wau.shift.sdc"]

# Port budgets that the specification leaves to us: the scan ports in the functional mode, 40% of
# the cycle outside, because bank 3's chains cross the whole unit as wires, and every port in the
# shift mode, where the tester drives and samples 30% of the cycle from the edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Partitions, with the whole sign-off runs of this grade's layouts
[[macro]]
name = "wau_bank"
lef = "build/wau_bank/abstract/wau_bank.lef"
gds = "build/wau_bank/final.gds"
lib = { slow = "build/wau_bank/abstract/wau_bank_slow.lib", typical = "build/wau_bank/abstract/wau_bank_typical.lib", fast = "build/wau_bank/abstract/wau_bank_fast.lib" }
report = "build/signoff/wau_bank_full/report.json"

[[macro]]
name = "wau_query"
lef = "build/wau_query/abstract/wau_query.lef"
gds = "build/wau_query/final.gds"
lib = { slow = "build/wau_query/abstract/wau_query_slow.lib", typical = "build/wau_query/abstract/wau_query_typical.lib", fast = "build/wau_query/abstract/wau_query_fast.lib" }
report = "build/signoff/wau_query_full/report.json"
