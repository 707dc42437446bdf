# Unit top: the parts of its sign-off configuration that both speed grades share

# Kit memories inside the partitions, with our own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# A core reset in the cycle after a row is taken, with TLAST left high at the idle row port
[[extra_bench]]
top = "tlast_reset_tb"
files = ["tests/tlast_reset/tlast_reset_tb.sv"]
plusargs = [
    "+rows_a=7 +tlast_a=1 +rows_b=9 +seed=1 +verilator+rand+reset+2",
    "+rows_a=3 +tlast_a=0 +rows_b=1 +seed=2 +verilator+rand+reset+2",
    "+rows_a=1 +tlast_a=1 +rows_b=271 +seed=3 +verilator+rand+reset+2",
]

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

# The stall flop samples m_result_tvalid, which the core reset synchronizer's output gates
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_apb.stall_q"]
modes = ["func"]
reason = "rst_n reaches the stall flop only through the core reset synchronizer's clear, which forces m_result_tvalid low at once; the same fall clears the APB slave's local reset register at once, which holds the stall flop's input at 0 for the whole reset, and the release comes from the synchronizer's clocked output"

# The frame stall flop samples s_frame_tready, which the core reset synchronizer's output gates,
# and query_active, which the ingest resets at a clk edge
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_apb.frame_stall_q"]
modes = ["func"]
reason = "rst_n reaches the frame stall flop only through the core reset synchronizer's clear, which forces s_frame_tready low at once; that can raise the stall term rather than clear it, because query_active falls only at the first clk edge of the reset and s_frame_tvalid is a free input; the same fall clears the APB slave's local reset register at once, which holds the flop's input at 0 for the whole reset, so an edge that catches the brief rise is followed by edges that clear the flop well before the release, and the release comes from the synchronizer's clocked output"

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

# The APB registers take only bits 4:0 of a write
[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
    "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
    "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no writable APB register field is wider than five bits, so the APB slave reads only bits 4:0 of a write"

# Scan chains are stitched after the floorplan. Functional mode holds scan_en low, and the shift
# mode is the project's own to test.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the floorplan, and scan_out is tied low in the RTL until then"

# Supply feed points at the assumed bump sites. Each rail has 16 um pads on a 50 um grid, VDD pads
# centred at x = 25 + 50i and VSS pads at x = 50 + 50i, both at y = 25 + 50j. The points lie on every
# M9 strap of the rail that is wholly under a pad, at the pad's centre and 6 um above and below it.
# The partitions are fed at their own M6 pins.
# Supply feed points, generated by scripts/feed_points.py from the top's DEF; do not edit by hand
[power.sources]
VDD = [
    ["M9", 21.6, 19.0],
    ["M9", 27.2, 19.0],
    ["M9", 72.0, 19.0],
    ["M9", 77.6, 19.0],
    ["M9", 122.4, 19.0],
    ["M9", 128.0, 19.0],
    ["M9", 172.8, 19.0],
    ["M9", 178.4, 19.0],
    ["M9", 223.2, 19.0],
    ["M9", 228.8, 19.0],
    ["M9", 268.0, 19.0],
    ["M9", 273.6, 19.0],
    ["M9", 279.2, 19.0],
    ["M9", 318.4, 19.0],
    ["M9", 324.0, 19.0],
    ["M9", 329.6, 19.0],
    ["M9", 368.8, 19.0],
    ["M9", 374.4, 19.0],
    ["M9", 380.0, 19.0],
    ["M9", 419.2, 19.0],
    ["M9", 424.8, 19.0],
    ["M9", 430.4, 19.0],
    ["M9", 21.6, 25.0],
    ["M9", 27.2, 25.0],
    ["M9", 72.0, 25.0],
    ["M9", 77.6, 25.0],
    ["M9", 122.4, 25.0],
    ["M9", 128.0, 25.0],
    ["M9", 172.8, 25.0],
    ["M9", 178.4, 25.0],
    ["M9", 223.2, 25.0],
    ["M9", 228.8, 25.0],
    ["M9", 268.0, 25.0],
    ["M9", 273.6, 25.0],
    ["M9", 279.2, 25.0],
    ["M9", 318.4, 25.0],
    ["M9", 324.0, 25.0],
    ["M9", 329.6, 25.0],
    ["M9", 368.8, 25.0],
    ["M9", 374.4, 25.0],
    ["M9", 380.0, 25.0],
    ["M9", 419.2, 25.0],
    ["M9", 424.8, 25.0],
    ["M9", 430.4, 25.0],
    ["M9", 21.6, 31.0],
    ["M9", 27.2, 31.0],
    ["M9", 72.0, 31.0],
    ["M9", 77.6, 31.0],
    ["M9", 122.4, 31.0],
    ["M9", 128.0, 31.0],
    ["M9", 172.8, 31.0],
    ["M9", 178.4, 31.0],
    ["M9", 223.2, 31.0],
    ["M9", 228.8, 31.0],
    ["M9", 268.0, 31.0],
    ["M9", 273.6, 31.0],
    ["M9", 279.2, 31.0],
    ["M9", 318.4, 31.0],
    ["M9", 324.0, 31.0],
    ["M9", 329.6, 31.0],
    ["M9", 368.8, 31.0],
    ["M9", 374.4, 31.0],
    ["M9", 380.0, 31.0],
    ["M9", 419.2, 31.0],
    ["M9", 424.8, 31.0],
    ["M9", 430.4, 31.0],
    ["M9", 21.6, 69.0],
    ["M9", 27.2, 69.0],
    ["M9", 72.0, 69.0],
    ["M9", 77.6, 69.0],
    ["M9", 122.4, 69.0],
    ["M9", 128.0, 69.0],
    ["M9", 172.8, 69.0],
    ["M9", 178.4, 69.0],
    ["M9", 223.2, 69.0],
    ["M9", 228.8, 69.0],
    ["M9", 268.0, 69.0],
    ["M9", 273.6, 69.0],
    ["M9", 279.2, 69.0],
    ["M9", 318.4, 69.0],
    ["M9", 324.0, 69.0],
    ["M9", 329.6, 69.0],
    ["M9", 368.8, 69.0],
    ["M9", 374.4, 69.0],
    ["M9", 380.0, 69.0],
    ["M9", 419.2, 69.0],
    ["M9", 424.8, 69.0],
    ["M9", 430.4, 69.0],
    ["M9", 21.6, 75.0],
    ["M9", 27.2, 75.0],
    ["M9", 72.0, 75.0],
    ["M9", 77.6, 75.0],
    ["M9", 122.4, 75.0],
    ["M9", 128.0, 75.0],
    ["M9", 172.8, 75.0],
    ["M9", 178.4, 75.0],
    ["M9", 223.2, 75.0],
    ["M9", 228.8, 75.0],
    ["M9", 268.0, 75.0],
    ["M9", 273.6, 75.0],
    ["M9", 279.2, 75.0],
    ["M9", 318.4, 75.0],
    ["M9", 324.0, 75.0],
    ["M9", 329.6, 75.0],
    ["M9", 368.8, 75.0],
    ["M9", 374.4, 75.0],
    ["M9", 380.0, 75.0],
    ["M9", 419.2, 75.0],
    ["M9", 424.8, 75.0],
    ["M9", 430.4, 75.0],
    ["M9", 21.6, 81.0],
    ["M9", 27.2, 81.0],
    ["M9", 72.0, 81.0],
    ["M9", 77.6, 81.0],
    ["M9", 122.4, 81.0],
    ["M9", 128.0, 81.0],
    ["M9", 172.8, 81.0],
    ["M9", 178.4, 81.0],
    ["M9", 223.2, 81.0],
    ["M9", 228.8, 81.0],
    ["M9", 268.0, 81.0],
    ["M9", 273.6, 81.0],
    ["M9", 279.2, 81.0],
    ["M9", 318.4, 81.0],
    ["M9", 324.0, 81.0],
    ["M9", 329.6, 81.0],
    ["M9", 368.8, 81.0],
    ["M9", 374.4, 81.0],
    ["M9", 380.0, 81.0],
    ["M9", 419.2, 81.0],
    ["M9", 424.8, 81.0],
    ["M9", 430.4, 81.0],
    ["M9", 21.6, 119.0],
    ["M9", 27.2, 119.0],
    ["M9", 72.0, 119.0],
    ["M9", 77.6, 119.0],
    ["M9", 122.4, 119.0],
    ["M9", 128.0, 119.0],
    ["M9", 172.8, 119.0],
    ["M9", 178.4, 119.0],
    ["M9", 223.2, 119.0],
    ["M9", 228.8, 119.0],
    ["M9", 268.0, 119.0],
    ["M9", 273.6, 119.0],
    ["M9", 279.2, 119.0],
    ["M9", 318.4, 119.0],
    ["M9", 324.0, 119.0],
    ["M9", 329.6, 119.0],
    ["M9", 368.8, 119.0],
    ["M9", 374.4, 119.0],
    ["M9", 380.0, 119.0],
    ["M9", 419.2, 119.0],
    ["M9", 424.8, 119.0],
    ["M9", 430.4, 119.0],
    ["M9", 21.6, 125.0],
    ["M9", 27.2, 125.0],
    ["M9", 72.0, 125.0],
    ["M9", 77.6, 125.0],
    ["M9", 122.4, 125.0],
    ["M9", 128.0, 125.0],
    ["M9", 172.8, 125.0],
    ["M9", 178.4, 125.0],
    ["M9", 223.2, 125.0],
    ["M9", 228.8, 125.0],
    ["M9", 268.0, 125.0],
    ["M9", 273.6, 125.0],
    ["M9", 279.2, 125.0],
    ["M9", 318.4, 125.0],
    ["M9", 324.0, 125.0],
    ["M9", 329.6, 125.0],
    ["M9", 368.8, 125.0],
    ["M9", 374.4, 125.0],
    ["M9", 380.0, 125.0],
    ["M9", 419.2, 125.0],
    ["M9", 424.8, 125.0],
    ["M9", 430.4, 125.0],
    ["M9", 21.6, 131.0],
    ["M9", 27.2, 131.0],
    ["M9", 72.0, 131.0],
    ["M9", 77.6, 131.0],
    ["M9", 122.4, 131.0],
    ["M9", 128.0, 131.0],
    ["M9", 172.8, 131.0],
    ["M9", 178.4, 131.0],
    ["M9", 223.2, 131.0],
    ["M9", 228.8, 131.0],
    ["M9", 268.0, 131.0],
    ["M9", 273.6, 131.0],
    ["M9", 279.2, 131.0],
    ["M9", 318.4, 131.0],
    ["M9", 324.0, 131.0],
    ["M9", 329.6, 131.0],
    ["M9", 368.8, 131.0],
    ["M9", 374.4, 131.0],
    ["M9", 380.0, 131.0],
    ["M9", 419.2, 131.0],
    ["M9", 424.8, 131.0],
    ["M9", 430.4, 131.0],
    ["M9", 21.6, 169.0],
    ["M9", 27.2, 169.0],
    ["M9", 72.0, 169.0],
    ["M9", 77.6, 169.0],
    ["M9", 122.4, 169.0],
    ["M9", 128.0, 169.0],
    ["M9", 172.8, 169.0],
    ["M9", 178.4, 169.0],
    ["M9", 223.2, 169.0],
    ["M9", 228.8, 169.0],
    ["M9", 268.0, 169.0],
    ["M9", 273.6, 169.0],
    ["M9", 279.2, 169.0],
    ["M9", 318.4, 169.0],
    ["M9", 324.0, 169.0],
    ["M9", 329.6, 169.0],
    ["M9", 368.8, 169.0],
    ["M9", 374.4, 169.0],
    ["M9", 380.0, 169.0],
    ["M9", 419.2, 169.0],
    ["M9", 424.8, 169.0],
    ["M9", 430.4, 169.0],
    ["M9", 21.6, 175.0],
    ["M9", 27.2, 175.0],
    ["M9", 72.0, 175.0],
    ["M9", 77.6, 175.0],
    ["M9", 122.4, 175.0],
    ["M9", 128.0, 175.0],
    ["M9", 172.8, 175.0],
    ["M9", 178.4, 175.0],
    ["M9", 223.2, 175.0],
    ["M9", 228.8, 175.0],
    ["M9", 268.0, 175.0],
    ["M9", 273.6, 175.0],
    ["M9", 279.2, 175.0],
    ["M9", 318.4, 175.0],
    ["M9", 324.0, 175.0],
    ["M9", 329.6, 175.0],
    ["M9", 368.8, 175.0],
    ["M9", 374.4, 175.0],
    ["M9", 380.0, 175.0],
    ["M9", 419.2, 175.0],
    ["M9", 424.8, 175.0],
    ["M9", 430.4, 175.0],
    ["M9", 21.6, 181.0],
    ["M9", 27.2, 181.0],
    ["M9", 72.0, 181.0],
    ["M9", 77.6, 181.0],
    ["M9", 122.4, 181.0],
    ["M9", 128.0, 181.0],
    ["M9", 172.8, 181.0],
    ["M9", 178.4, 181.0],
    ["M9", 223.2, 181.0],
    ["M9", 228.8, 181.0],
    ["M9", 268.0, 181.0],
    ["M9", 273.6, 181.0],
    ["M9", 279.2, 181.0],
    ["M9", 318.4, 181.0],
    ["M9", 324.0, 181.0],
    ["M9", 329.6, 181.0],
    ["M9", 368.8, 181.0],
    ["M9", 374.4, 181.0],
    ["M9", 380.0, 181.0],
    ["M9", 419.2, 181.0],
    ["M9", 424.8, 181.0],
    ["M9", 430.4, 181.0],
]
VSS = [
    ["M9", 46.8, 19.0],
    ["M9", 52.4, 19.0],
    ["M9", 97.2, 19.0],
    ["M9", 102.8, 19.0],
    ["M9", 147.6, 19.0],
    ["M9", 153.2, 19.0],
    ["M9", 198.0, 19.0],
    ["M9", 203.6, 19.0],
    ["M9", 248.4, 19.0],
    ["M9", 254.0, 19.0],
    ["M9", 293.2, 19.0],
    ["M9", 298.8, 19.0],
    ["M9", 304.4, 19.0],
    ["M9", 343.6, 19.0],
    ["M9", 349.2, 19.0],
    ["M9", 354.8, 19.0],
    ["M9", 394.0, 19.0],
    ["M9", 399.6, 19.0],
    ["M9", 405.2, 19.0],
    ["M9", 444.4, 19.0],
    ["M9", 450.0, 19.0],
    ["M9", 455.6, 19.0],
    ["M9", 46.8, 25.0],
    ["M9", 52.4, 25.0],
    ["M9", 97.2, 25.0],
    ["M9", 102.8, 25.0],
    ["M9", 147.6, 25.0],
    ["M9", 153.2, 25.0],
    ["M9", 198.0, 25.0],
    ["M9", 203.6, 25.0],
    ["M9", 248.4, 25.0],
    ["M9", 254.0, 25.0],
    ["M9", 293.2, 25.0],
    ["M9", 298.8, 25.0],
    ["M9", 304.4, 25.0],
    ["M9", 343.6, 25.0],
    ["M9", 349.2, 25.0],
    ["M9", 354.8, 25.0],
    ["M9", 394.0, 25.0],
    ["M9", 399.6, 25.0],
    ["M9", 405.2, 25.0],
    ["M9", 444.4, 25.0],
    ["M9", 450.0, 25.0],
    ["M9", 455.6, 25.0],
    ["M9", 46.8, 31.0],
    ["M9", 52.4, 31.0],
    ["M9", 97.2, 31.0],
    ["M9", 102.8, 31.0],
    ["M9", 147.6, 31.0],
    ["M9", 153.2, 31.0],
    ["M9", 198.0, 31.0],
    ["M9", 203.6, 31.0],
    ["M9", 248.4, 31.0],
    ["M9", 254.0, 31.0],
    ["M9", 293.2, 31.0],
    ["M9", 298.8, 31.0],
    ["M9", 304.4, 31.0],
    ["M9", 343.6, 31.0],
    ["M9", 349.2, 31.0],
    ["M9", 354.8, 31.0],
    ["M9", 394.0, 31.0],
    ["M9", 399.6, 31.0],
    ["M9", 405.2, 31.0],
    ["M9", 444.4, 31.0],
    ["M9", 450.0, 31.0],
    ["M9", 455.6, 31.0],
    ["M9", 46.8, 69.0],
    ["M9", 52.4, 69.0],
    ["M9", 97.2, 69.0],
    ["M9", 102.8, 69.0],
    ["M9", 147.6, 69.0],
    ["M9", 153.2, 69.0],
    ["M9", 198.0, 69.0],
    ["M9", 203.6, 69.0],
    ["M9", 248.4, 69.0],
    ["M9", 254.0, 69.0],
    ["M9", 293.2, 69.0],
    ["M9", 298.8, 69.0],
    ["M9", 304.4, 69.0],
    ["M9", 343.6, 69.0],
    ["M9", 349.2, 69.0],
    ["M9", 354.8, 69.0],
    ["M9", 394.0, 69.0],
    ["M9", 399.6, 69.0],
    ["M9", 405.2, 69.0],
    ["M9", 444.4, 69.0],
    ["M9", 450.0, 69.0],
    ["M9", 455.6, 69.0],
    ["M9", 46.8, 75.0],
    ["M9", 52.4, 75.0],
    ["M9", 97.2, 75.0],
    ["M9", 102.8, 75.0],
    ["M9", 147.6, 75.0],
    ["M9", 153.2, 75.0],
    ["M9", 198.0, 75.0],
    ["M9", 203.6, 75.0],
    ["M9", 248.4, 75.0],
    ["M9", 254.0, 75.0],
    ["M9", 293.2, 75.0],
    ["M9", 298.8, 75.0],
    ["M9", 304.4, 75.0],
    ["M9", 343.6, 75.0],
    ["M9", 349.2, 75.0],
    ["M9", 354.8, 75.0],
    ["M9", 394.0, 75.0],
    ["M9", 399.6, 75.0],
    ["M9", 405.2, 75.0],
    ["M9", 444.4, 75.0],
    ["M9", 450.0, 75.0],
    ["M9", 455.6, 75.0],
    ["M9", 46.8, 81.0],
    ["M9", 52.4, 81.0],
    ["M9", 97.2, 81.0],
    ["M9", 102.8, 81.0],
    ["M9", 147.6, 81.0],
    ["M9", 153.2, 81.0],
    ["M9", 198.0, 81.0],
    ["M9", 203.6, 81.0],
    ["M9", 248.4, 81.0],
    ["M9", 254.0, 81.0],
    ["M9", 293.2, 81.0],
    ["M9", 298.8, 81.0],
    ["M9", 304.4, 81.0],
    ["M9", 343.6, 81.0],
    ["M9", 349.2, 81.0],
    ["M9", 354.8, 81.0],
    ["M9", 394.0, 81.0],
    ["M9", 399.6, 81.0],
    ["M9", 405.2, 81.0],
    ["M9", 444.4, 81.0],
    ["M9", 450.0, 81.0],
    ["M9", 455.6, 81.0],
    ["M9", 46.8, 119.0],
    ["M9", 52.4, 119.0],
    ["M9", 97.2, 119.0],
    ["M9", 102.8, 119.0],
    ["M9", 147.6, 119.0],
    ["M9", 153.2, 119.0],
    ["M9", 198.0, 119.0],
    ["M9", 203.6, 119.0],
    ["M9", 248.4, 119.0],
    ["M9", 254.0, 119.0],
    ["M9", 293.2, 119.0],
    ["M9", 298.8, 119.0],
    ["M9", 304.4, 119.0],
    ["M9", 343.6, 119.0],
    ["M9", 349.2, 119.0],
    ["M9", 354.8, 119.0],
    ["M9", 394.0, 119.0],
    ["M9", 399.6, 119.0],
    ["M9", 405.2, 119.0],
    ["M9", 444.4, 119.0],
    ["M9", 450.0, 119.0],
    ["M9", 455.6, 119.0],
    ["M9", 46.8, 125.0],
    ["M9", 52.4, 125.0],
    ["M9", 97.2, 125.0],
    ["M9", 102.8, 125.0],
    ["M9", 147.6, 125.0],
    ["M9", 153.2, 125.0],
    ["M9", 198.0, 125.0],
    ["M9", 203.6, 125.0],
    ["M9", 248.4, 125.0],
    ["M9", 254.0, 125.0],
    ["M9", 293.2, 125.0],
    ["M9", 298.8, 125.0],
    ["M9", 304.4, 125.0],
    ["M9", 343.6, 125.0],
    ["M9", 349.2, 125.0],
    ["M9", 354.8, 125.0],
    ["M9", 394.0, 125.0],
    ["M9", 399.6, 125.0],
    ["M9", 405.2, 125.0],
    ["M9", 444.4, 125.0],
    ["M9", 450.0, 125.0],
    ["M9", 455.6, 125.0],
    ["M9", 46.8, 131.0],
    ["M9", 52.4, 131.0],
    ["M9", 97.2, 131.0],
    ["M9", 102.8, 131.0],
    ["M9", 147.6, 131.0],
    ["M9", 153.2, 131.0],
    ["M9", 198.0, 131.0],
    ["M9", 203.6, 131.0],
    ["M9", 248.4, 131.0],
    ["M9", 254.0, 131.0],
    ["M9", 293.2, 131.0],
    ["M9", 298.8, 131.0],
    ["M9", 304.4, 131.0],
    ["M9", 343.6, 131.0],
    ["M9", 349.2, 131.0],
    ["M9", 354.8, 131.0],
    ["M9", 394.0, 131.0],
    ["M9", 399.6, 131.0],
    ["M9", 405.2, 131.0],
    ["M9", 444.4, 131.0],
    ["M9", 450.0, 131.0],
    ["M9", 455.6, 131.0],
    ["M9", 46.8, 169.0],
    ["M9", 52.4, 169.0],
    ["M9", 97.2, 169.0],
    ["M9", 102.8, 169.0],
    ["M9", 147.6, 169.0],
    ["M9", 153.2, 169.0],
    ["M9", 198.0, 169.0],
    ["M9", 203.6, 169.0],
    ["M9", 248.4, 169.0],
    ["M9", 254.0, 169.0],
    ["M9", 293.2, 169.0],
    ["M9", 298.8, 169.0],
    ["M9", 304.4, 169.0],
    ["M9", 343.6, 169.0],
    ["M9", 349.2, 169.0],
    ["M9", 354.8, 169.0],
    ["M9", 394.0, 169.0],
    ["M9", 399.6, 169.0],
    ["M9", 405.2, 169.0],
    ["M9", 444.4, 169.0],
    ["M9", 450.0, 169.0],
    ["M9", 455.6, 169.0],
    ["M9", 46.8, 175.0],
    ["M9", 52.4, 175.0],
    ["M9", 97.2, 175.0],
    ["M9", 102.8, 175.0],
    ["M9", 147.6, 175.0],
    ["M9", 153.2, 175.0],
    ["M9", 198.0, 175.0],
    ["M9", 203.6, 175.0],
    ["M9", 248.4, 175.0],
    ["M9", 254.0, 175.0],
    ["M9", 293.2, 175.0],
    ["M9", 298.8, 175.0],
    ["M9", 304.4, 175.0],
    ["M9", 343.6, 175.0],
    ["M9", 349.2, 175.0],
    ["M9", 354.8, 175.0],
    ["M9", 394.0, 175.0],
    ["M9", 399.6, 175.0],
    ["M9", 405.2, 175.0],
    ["M9", 444.4, 175.0],
    ["M9", 450.0, 175.0],
    ["M9", 455.6, 175.0],
    ["M9", 46.8, 181.0],
    ["M9", 52.4, 181.0],
    ["M9", 97.2, 181.0],
    ["M9", 102.8, 181.0],
    ["M9", 147.6, 181.0],
    ["M9", 153.2, 181.0],
    ["M9", 198.0, 181.0],
    ["M9", 203.6, 181.0],
    ["M9", 248.4, 181.0],
    ["M9", 254.0, 181.0],
    ["M9", 293.2, 181.0],
    ["M9", 298.8, 181.0],
    ["M9", 304.4, 181.0],
    ["M9", 343.6, 181.0],
    ["M9", 349.2, 181.0],
    ["M9", 354.8, 181.0],
    ["M9", 394.0, 181.0],
    ["M9", 399.6, 181.0],
    ["M9", 405.2, 181.0],
    ["M9", 444.4, 181.0],
    ["M9", 450.0, 181.0],
    ["M9", 455.6, 181.0],
]
# End of generated feed points
