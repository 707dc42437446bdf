# Unit top, with the partitions as hardened blocks
include = "signoff/telesto_wau.limits.toml"
design = "design.json"

# The merged GDS holds every partition, so the decks and extraction take longer than at a partition
patience = 3

[files]
synth = "build/telesto_wau/synth.v"
def = "build/telesto_wau/final.def"
gds = "build/telesto_wau/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/telesto_wau.func.sdc"]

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

# Partitions
[[macro]]
name = "wau_bank"
lef = "build/wau_bank/abstract/wau_bank.lef"
gds = "build/wau_bank/final.gds"
lib = { slow = "build/wau_bank/abstract/wau_bank_slow.lib", typical = "build/wau_bank/abstract/wau_bank_typical.lib", fast = "build/wau_bank/abstract/wau_bank_fast.lib" }

[[macro]]
name = "wau_query"
lef = "build/wau_query/abstract/wau_query.lef"
gds = "build/wau_query/final.gds"
lib = { slow = "build/wau_query/abstract/wau_query_slow.lib", typical = "build/wau_query/abstract/wau_query_typical.lib", fast = "build/wau_query/abstract/wau_query_fast.lib" }

# Kit memories inside the partitions, with our own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Clock-domain crossings of the APB slave
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q"]
reason = "APB request to the core side, a level held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr_q", "u_apb.hold_wdata_q", "u_apb.hold_write_q"]
reason = "APB holding registers, stable from before req rises until ack has returned, used by the core side only after the synchronized req"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_q"]
reason = "core acknowledge to the APB side, a level held until req falls"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata_q", "u_apb.core_error_q"]
reason = "core read data and error flag, loaded before ack rises and held until req falls, sampled by the APB side only after the synchronized ack"

# Resets. Test mode bypasses the reset synchronizers, so the shift mode has entries of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.sync_q"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.core_up_capture", "u_apb.u_core_up_sync.sync_q1", "u_apb.u_core_up_sync.sync_q2"]
modes = ["func"]
stages = 3
reason = "core-in-reset flag of the APB side, set at once by rst_n and released through its pclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.preset_sync_q"]
modes = ["func"]
reason = "APB reset pin, asserted at once and released through the APB reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.rst_pipe_n", "u_ingest.*"]
modes = ["func"]
reason = "rst_n reaches these only through the core reset synchronizer's clear: its fall clears the reset pipeline copies at once and forces the ingest's readies low while the same reset clears the ingest's registers, and the release comes from the synchronizer's clocked output"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr", "u_apb.apb_state_q", "u_apb.pready_q", "u_apb.req_q"]
modes = ["func"]
reason = "presetn reaches the APB slave's registers only through the APB reset synchronizer's clear: its fall takes their synchronous reset low at once and they reset at the next pclk edge, while apb_pready is gated low at once; the release comes from the synchronizer's clocked output"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes rst_n straight to the reset pipeline and holds the core-in-reset flag released, and the tester keeps both resets high through the shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode pin, held at 0 in use and at 1 for the whole test"

# The APB registers take only bits 2:0 of a write
[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
    "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
    "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no writable APB register field is wider than three bits, so the APB slave reads only bits 2:0 of a write"

# Scan chains are stitched after the floorplan. Functional mode holds scan_en low, and the shift
# mode is the project's own to test.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the floorplan, and scan_out is tied low in the RTL until then"

# Supply feed points at the assumed bump sites. Each rail has 16 um pads on a 50 um grid, VDD pads
# centred at x = 25 + 50i and VSS pads at x = 50 + 50i, both at y = 25 + 50j, which fills the
# 460 x 184 um outline with 36 pads a rail. The points lie on every M9 strap of the rail that is
# wholly under a pad (VSS straps centred at x = 2.0 + 10k, VDD at x = 5.2 + 10k, as the power grid
# places them), at the pad's centre and 6 um above and below it. This leaves one strap a pad for
# each rail. The partitions are fed at their own M6 pins.
[power.sources]
VDD = [
    ["M9", 25.2, 19.0], ["M9", 75.2, 19.0], ["M9", 125.2, 19.0], ["M9", 175.2, 19.0], ["M9", 225.2, 19.0], ["M9", 275.2, 19.0], ["M9", 325.2, 19.0], ["M9", 375.2, 19.0], ["M9", 425.2, 19.0],
    ["M9", 25.2, 25.0], ["M9", 75.2, 25.0], ["M9", 125.2, 25.0], ["M9", 175.2, 25.0], ["M9", 225.2, 25.0], ["M9", 275.2, 25.0], ["M9", 325.2, 25.0], ["M9", 375.2, 25.0], ["M9", 425.2, 25.0],
    ["M9", 25.2, 31.0], ["M9", 75.2, 31.0], ["M9", 125.2, 31.0], ["M9", 175.2, 31.0], ["M9", 225.2, 31.0], ["M9", 275.2, 31.0], ["M9", 325.2, 31.0], ["M9", 375.2, 31.0], ["M9", 425.2, 31.0],
    ["M9", 25.2, 69.0], ["M9", 75.2, 69.0], ["M9", 125.2, 69.0], ["M9", 175.2, 69.0], ["M9", 225.2, 69.0], ["M9", 275.2, 69.0], ["M9", 325.2, 69.0], ["M9", 375.2, 69.0], ["M9", 425.2, 69.0],
    ["M9", 25.2, 75.0], ["M9", 75.2, 75.0], ["M9", 125.2, 75.0], ["M9", 175.2, 75.0], ["M9", 225.2, 75.0], ["M9", 275.2, 75.0], ["M9", 325.2, 75.0], ["M9", 375.2, 75.0], ["M9", 425.2, 75.0],
    ["M9", 25.2, 81.0], ["M9", 75.2, 81.0], ["M9", 125.2, 81.0], ["M9", 175.2, 81.0], ["M9", 225.2, 81.0], ["M9", 275.2, 81.0], ["M9", 325.2, 81.0], ["M9", 375.2, 81.0], ["M9", 425.2, 81.0],
    ["M9", 25.2, 119.0], ["M9", 75.2, 119.0], ["M9", 125.2, 119.0], ["M9", 175.2, 119.0], ["M9", 225.2, 119.0], ["M9", 275.2, 119.0], ["M9", 325.2, 119.0], ["M9", 375.2, 119.0], ["M9", 425.2, 119.0],
    ["M9", 25.2, 125.0], ["M9", 75.2, 125.0], ["M9", 125.2, 125.0], ["M9", 175.2, 125.0], ["M9", 225.2, 125.0], ["M9", 275.2, 125.0], ["M9", 325.2, 125.0], ["M9", 375.2, 125.0], ["M9", 425.2, 125.0],
    ["M9", 25.2, 131.0], ["M9", 75.2, 131.0], ["M9", 125.2, 131.0], ["M9", 175.2, 131.0], ["M9", 225.2, 131.0], ["M9", 275.2, 131.0], ["M9", 325.2, 131.0], ["M9", 375.2, 131.0], ["M9", 425.2, 131.0],
    ["M9", 25.2, 169.0], ["M9", 75.2, 169.0], ["M9", 125.2, 169.0], ["M9", 175.2, 169.0], ["M9", 225.2, 169.0], ["M9", 275.2, 169.0], ["M9", 325.2, 169.0], ["M9", 375.2, 169.0], ["M9", 425.2, 169.0],
    ["M9", 25.2, 175.0], ["M9", 75.2, 175.0], ["M9", 125.2, 175.0], ["M9", 175.2, 175.0], ["M9", 225.2, 175.0], ["M9", 275.2, 175.0], ["M9", 325.2, 175.0], ["M9", 375.2, 175.0], ["M9", 425.2, 175.0],
    ["M9", 25.2, 181.0], ["M9", 75.2, 181.0], ["M9", 125.2, 181.0], ["M9", 175.2, 181.0], ["M9", 225.2, 181.0], ["M9", 275.2, 181.0], ["M9", 325.2, 181.0], ["M9", 375.2, 181.0], ["M9", 425.2, 181.0],
]
VSS = [
    ["M9", 52.0, 19.0], ["M9", 102.0, 19.0], ["M9", 152.0, 19.0], ["M9", 202.0, 19.0], ["M9", 252.0, 19.0], ["M9", 302.0, 19.0], ["M9", 352.0, 19.0], ["M9", 402.0, 19.0], ["M9", 452.0, 19.0],
    ["M9", 52.0, 25.0], ["M9", 102.0, 25.0], ["M9", 152.0, 25.0], ["M9", 202.0, 25.0], ["M9", 252.0, 25.0], ["M9", 302.0, 25.0], ["M9", 352.0, 25.0], ["M9", 402.0, 25.0], ["M9", 452.0, 25.0],
    ["M9", 52.0, 31.0], ["M9", 102.0, 31.0], ["M9", 152.0, 31.0], ["M9", 202.0, 31.0], ["M9", 252.0, 31.0], ["M9", 302.0, 31.0], ["M9", 352.0, 31.0], ["M9", 402.0, 31.0], ["M9", 452.0, 31.0],
    ["M9", 52.0, 69.0], ["M9", 102.0, 69.0], ["M9", 152.0, 69.0], ["M9", 202.0, 69.0], ["M9", 252.0, 69.0], ["M9", 302.0, 69.0], ["M9", 352.0, 69.0], ["M9", 402.0, 69.0], ["M9", 452.0, 69.0],
    ["M9", 52.0, 75.0], ["M9", 102.0, 75.0], ["M9", 152.0, 75.0], ["M9", 202.0, 75.0], ["M9", 252.0, 75.0], ["M9", 302.0, 75.0], ["M9", 352.0, 75.0], ["M9", 402.0, 75.0], ["M9", 452.0, 75.0],
    ["M9", 52.0, 81.0], ["M9", 102.0, 81.0], ["M9", 152.0, 81.0], ["M9", 202.0, 81.0], ["M9", 252.0, 81.0], ["M9", 302.0, 81.0], ["M9", 352.0, 81.0], ["M9", 402.0, 81.0], ["M9", 452.0, 81.0],
    ["M9", 52.0, 119.0], ["M9", 102.0, 119.0], ["M9", 152.0, 119.0], ["M9", 202.0, 119.0], ["M9", 252.0, 119.0], ["M9", 302.0, 119.0], ["M9", 352.0, 119.0], ["M9", 402.0, 119.0], ["M9", 452.0, 119.0],
    ["M9", 52.0, 125.0], ["M9", 102.0, 125.0], ["M9", 152.0, 125.0], ["M9", 202.0, 125.0], ["M9", 252.0, 125.0], ["M9", 302.0, 125.0], ["M9", 352.0, 125.0], ["M9", 402.0, 125.0], ["M9", 452.0, 125.0],
    ["M9", 52.0, 131.0], ["M9", 102.0, 131.0], ["M9", 152.0, 131.0], ["M9", 202.0, 131.0], ["M9", 252.0, 131.0], ["M9", 302.0, 131.0], ["M9", 352.0, 131.0], ["M9", 402.0, 131.0], ["M9", 452.0, 131.0],
    ["M9", 52.0, 169.0], ["M9", 102.0, 169.0], ["M9", 152.0, 169.0], ["M9", 202.0, 169.0], ["M9", 252.0, 169.0], ["M9", 302.0, 169.0], ["M9", 352.0, 169.0], ["M9", 402.0, 169.0], ["M9", 452.0, 169.0],
    ["M9", 52.0, 175.0], ["M9", 102.0, 175.0], ["M9", 152.0, 175.0], ["M9", 202.0, 175.0], ["M9", 252.0, 175.0], ["M9", 302.0, 175.0], ["M9", 352.0, 175.0], ["M9", 402.0, 175.0], ["M9", 452.0, 175.0],
    ["M9", 52.0, 181.0], ["M9", 102.0, 181.0], ["M9", 152.0, 181.0], ["M9", 202.0, 181.0], ["M9", 252.0, 181.0], ["M9", 302.0, 181.0], ["M9", 352.0, 181.0], ["M9", 402.0, 181.0], ["M9", 452.0, 181.0],
]
