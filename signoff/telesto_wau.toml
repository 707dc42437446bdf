# Unit top, with the partitions as hardened blocks
include = "signoff/telesto_wau.limits.toml"
design = "design.json"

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

# Port budgets that the specification leaves to us: the scan ports in the functional mode, and
# every port in the shift mode, where the tester drives and samples 30% of the cycle from the edge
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
modes = ["func"]
reason = "APB reset pin, asserted asynchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes rst_n straight to the reset pipeline and holds the core-in-reset flag released, and the tester keeps both resets high through the shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode pin, held at 0 in use and at 1 for the whole test"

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
# wholly under a pad (VDD straps centred at x = 2.8 + 10k, VSS at x = 6.0 + 10k, as the power grid
# places them), at the pad's centre and 6 um above and below it. The partitions are fed at their
# own M6 pins.
[power.sources]
VDD = [
    ["M9", 22.8, 19.0], ["M9", 72.8, 19.0], ["M9", 122.8, 19.0], ["M9", 172.8, 19.0], ["M9", 222.8, 19.0], ["M9", 272.8, 19.0], ["M9", 322.8, 19.0], ["M9", 372.8, 19.0], ["M9", 422.8, 19.0],
    ["M9", 22.8, 25.0], ["M9", 72.8, 25.0], ["M9", 122.8, 25.0], ["M9", 172.8, 25.0], ["M9", 222.8, 25.0], ["M9", 272.8, 25.0], ["M9", 322.8, 25.0], ["M9", 372.8, 25.0], ["M9", 422.8, 25.0],
    ["M9", 22.8, 31.0], ["M9", 72.8, 31.0], ["M9", 122.8, 31.0], ["M9", 172.8, 31.0], ["M9", 222.8, 31.0], ["M9", 272.8, 31.0], ["M9", 322.8, 31.0], ["M9", 372.8, 31.0], ["M9", 422.8, 31.0],
    ["M9", 22.8, 69.0], ["M9", 72.8, 69.0], ["M9", 122.8, 69.0], ["M9", 172.8, 69.0], ["M9", 222.8, 69.0], ["M9", 272.8, 69.0], ["M9", 322.8, 69.0], ["M9", 372.8, 69.0], ["M9", 422.8, 69.0],
    ["M9", 22.8, 75.0], ["M9", 72.8, 75.0], ["M9", 122.8, 75.0], ["M9", 172.8, 75.0], ["M9", 222.8, 75.0], ["M9", 272.8, 75.0], ["M9", 322.8, 75.0], ["M9", 372.8, 75.0], ["M9", 422.8, 75.0],
    ["M9", 22.8, 81.0], ["M9", 72.8, 81.0], ["M9", 122.8, 81.0], ["M9", 172.8, 81.0], ["M9", 222.8, 81.0], ["M9", 272.8, 81.0], ["M9", 322.8, 81.0], ["M9", 372.8, 81.0], ["M9", 422.8, 81.0],
    ["M9", 22.8, 119.0], ["M9", 72.8, 119.0], ["M9", 122.8, 119.0], ["M9", 172.8, 119.0], ["M9", 222.8, 119.0], ["M9", 272.8, 119.0], ["M9", 322.8, 119.0], ["M9", 372.8, 119.0], ["M9", 422.8, 119.0],
    ["M9", 22.8, 125.0], ["M9", 72.8, 125.0], ["M9", 122.8, 125.0], ["M9", 172.8, 125.0], ["M9", 222.8, 125.0], ["M9", 272.8, 125.0], ["M9", 322.8, 125.0], ["M9", 372.8, 125.0], ["M9", 422.8, 125.0],
    ["M9", 22.8, 131.0], ["M9", 72.8, 131.0], ["M9", 122.8, 131.0], ["M9", 172.8, 131.0], ["M9", 222.8, 131.0], ["M9", 272.8, 131.0], ["M9", 322.8, 131.0], ["M9", 372.8, 131.0], ["M9", 422.8, 131.0],
    ["M9", 22.8, 169.0], ["M9", 72.8, 169.0], ["M9", 122.8, 169.0], ["M9", 172.8, 169.0], ["M9", 222.8, 169.0], ["M9", 272.8, 169.0], ["M9", 322.8, 169.0], ["M9", 372.8, 169.0], ["M9", 422.8, 169.0],
    ["M9", 22.8, 175.0], ["M9", 72.8, 175.0], ["M9", 122.8, 175.0], ["M9", 172.8, 175.0], ["M9", 222.8, 175.0], ["M9", 272.8, 175.0], ["M9", 322.8, 175.0], ["M9", 372.8, 175.0], ["M9", 422.8, 175.0],
    ["M9", 22.8, 181.0], ["M9", 72.8, 181.0], ["M9", 122.8, 181.0], ["M9", 172.8, 181.0], ["M9", 222.8, 181.0], ["M9", 272.8, 181.0], ["M9", 322.8, 181.0], ["M9", 372.8, 181.0], ["M9", 422.8, 181.0],
]
VSS = [
    ["M9", 46.0, 19.0], ["M9", 56.0, 19.0], ["M9", 96.0, 19.0], ["M9", 106.0, 19.0], ["M9", 146.0, 19.0], ["M9", 156.0, 19.0], ["M9", 196.0, 19.0], ["M9", 206.0, 19.0], ["M9", 246.0, 19.0], ["M9", 256.0, 19.0], ["M9", 296.0, 19.0], ["M9", 306.0, 19.0], ["M9", 346.0, 19.0], ["M9", 356.0, 19.0], ["M9", 396.0, 19.0], ["M9", 406.0, 19.0], ["M9", 446.0, 19.0], ["M9", 456.0, 19.0],
    ["M9", 46.0, 25.0], ["M9", 56.0, 25.0], ["M9", 96.0, 25.0], ["M9", 106.0, 25.0], ["M9", 146.0, 25.0], ["M9", 156.0, 25.0], ["M9", 196.0, 25.0], ["M9", 206.0, 25.0], ["M9", 246.0, 25.0], ["M9", 256.0, 25.0], ["M9", 296.0, 25.0], ["M9", 306.0, 25.0], ["M9", 346.0, 25.0], ["M9", 356.0, 25.0], ["M9", 396.0, 25.0], ["M9", 406.0, 25.0], ["M9", 446.0, 25.0], ["M9", 456.0, 25.0],
    ["M9", 46.0, 31.0], ["M9", 56.0, 31.0], ["M9", 96.0, 31.0], ["M9", 106.0, 31.0], ["M9", 146.0, 31.0], ["M9", 156.0, 31.0], ["M9", 196.0, 31.0], ["M9", 206.0, 31.0], ["M9", 246.0, 31.0], ["M9", 256.0, 31.0], ["M9", 296.0, 31.0], ["M9", 306.0, 31.0], ["M9", 346.0, 31.0], ["M9", 356.0, 31.0], ["M9", 396.0, 31.0], ["M9", 406.0, 31.0], ["M9", 446.0, 31.0], ["M9", 456.0, 31.0],
    ["M9", 46.0, 69.0], ["M9", 56.0, 69.0], ["M9", 96.0, 69.0], ["M9", 106.0, 69.0], ["M9", 146.0, 69.0], ["M9", 156.0, 69.0], ["M9", 196.0, 69.0], ["M9", 206.0, 69.0], ["M9", 246.0, 69.0], ["M9", 256.0, 69.0], ["M9", 296.0, 69.0], ["M9", 306.0, 69.0], ["M9", 346.0, 69.0], ["M9", 356.0, 69.0], ["M9", 396.0, 69.0], ["M9", 406.0, 69.0], ["M9", 446.0, 69.0], ["M9", 456.0, 69.0],
    ["M9", 46.0, 75.0], ["M9", 56.0, 75.0], ["M9", 96.0, 75.0], ["M9", 106.0, 75.0], ["M9", 146.0, 75.0], ["M9", 156.0, 75.0], ["M9", 196.0, 75.0], ["M9", 206.0, 75.0], ["M9", 246.0, 75.0], ["M9", 256.0, 75.0], ["M9", 296.0, 75.0], ["M9", 306.0, 75.0], ["M9", 346.0, 75.0], ["M9", 356.0, 75.0], ["M9", 396.0, 75.0], ["M9", 406.0, 75.0], ["M9", 446.0, 75.0], ["M9", 456.0, 75.0],
    ["M9", 46.0, 81.0], ["M9", 56.0, 81.0], ["M9", 96.0, 81.0], ["M9", 106.0, 81.0], ["M9", 146.0, 81.0], ["M9", 156.0, 81.0], ["M9", 196.0, 81.0], ["M9", 206.0, 81.0], ["M9", 246.0, 81.0], ["M9", 256.0, 81.0], ["M9", 296.0, 81.0], ["M9", 306.0, 81.0], ["M9", 346.0, 81.0], ["M9", 356.0, 81.0], ["M9", 396.0, 81.0], ["M9", 406.0, 81.0], ["M9", 446.0, 81.0], ["M9", 456.0, 81.0],
    ["M9", 46.0, 119.0], ["M9", 56.0, 119.0], ["M9", 96.0, 119.0], ["M9", 106.0, 119.0], ["M9", 146.0, 119.0], ["M9", 156.0, 119.0], ["M9", 196.0, 119.0], ["M9", 206.0, 119.0], ["M9", 246.0, 119.0], ["M9", 256.0, 119.0], ["M9", 296.0, 119.0], ["M9", 306.0, 119.0], ["M9", 346.0, 119.0], ["M9", 356.0, 119.0], ["M9", 396.0, 119.0], ["M9", 406.0, 119.0], ["M9", 446.0, 119.0], ["M9", 456.0, 119.0],
    ["M9", 46.0, 125.0], ["M9", 56.0, 125.0], ["M9", 96.0, 125.0], ["M9", 106.0, 125.0], ["M9", 146.0, 125.0], ["M9", 156.0, 125.0], ["M9", 196.0, 125.0], ["M9", 206.0, 125.0], ["M9", 246.0, 125.0], ["M9", 256.0, 125.0], ["M9", 296.0, 125.0], ["M9", 306.0, 125.0], ["M9", 346.0, 125.0], ["M9", 356.0, 125.0], ["M9", 396.0, 125.0], ["M9", 406.0, 125.0], ["M9", 446.0, 125.0], ["M9", 456.0, 125.0],
    ["M9", 46.0, 131.0], ["M9", 56.0, 131.0], ["M9", 96.0, 131.0], ["M9", 106.0, 131.0], ["M9", 146.0, 131.0], ["M9", 156.0, 131.0], ["M9", 196.0, 131.0], ["M9", 206.0, 131.0], ["M9", 246.0, 131.0], ["M9", 256.0, 131.0], ["M9", 296.0, 131.0], ["M9", 306.0, 131.0], ["M9", 346.0, 131.0], ["M9", 356.0, 131.0], ["M9", 396.0, 131.0], ["M9", 406.0, 131.0], ["M9", 446.0, 131.0], ["M9", 456.0, 131.0],
    ["M9", 46.0, 169.0], ["M9", 56.0, 169.0], ["M9", 96.0, 169.0], ["M9", 106.0, 169.0], ["M9", 146.0, 169.0], ["M9", 156.0, 169.0], ["M9", 196.0, 169.0], ["M9", 206.0, 169.0], ["M9", 246.0, 169.0], ["M9", 256.0, 169.0], ["M9", 296.0, 169.0], ["M9", 306.0, 169.0], ["M9", 346.0, 169.0], ["M9", 356.0, 169.0], ["M9", 396.0, 169.0], ["M9", 406.0, 169.0], ["M9", 446.0, 169.0], ["M9", 456.0, 169.0],
    ["M9", 46.0, 175.0], ["M9", 56.0, 175.0], ["M9", 96.0, 175.0], ["M9", 106.0, 175.0], ["M9", 146.0, 175.0], ["M9", 156.0, 175.0], ["M9", 196.0, 175.0], ["M9", 206.0, 175.0], ["M9", 246.0, 175.0], ["M9", 256.0, 175.0], ["M9", 296.0, 175.0], ["M9", 306.0, 175.0], ["M9", 346.0, 175.0], ["M9", 356.0, 175.0], ["M9", 396.0, 175.0], ["M9", 406.0, 175.0], ["M9", 446.0, 175.0], ["M9", 456.0, 175.0],
    ["M9", 46.0, 181.0], ["M9", 56.0, 181.0], ["M9", 96.0, 181.0], ["M9", 106.0, 181.0], ["M9", 146.0, 181.0], ["M9", 156.0, 181.0], ["M9", 196.0, 181.0], ["M9", 206.0, 181.0], ["M9", 246.0, 181.0], ["M9", 256.0, 181.0], ["M9", 296.0, 181.0], ["M9", 306.0, 181.0], ["M9", 346.0, 181.0], ["M9", 356.0, 181.0], ["M9", 396.0, 181.0], ["M9", 406.0, 181.0], ["M9", 446.0, 181.0], ["M9", 456.0, 181.0],
]
