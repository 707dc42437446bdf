# Query partition: the parts of its sign-off configuration that both speed grades share

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan is stitched after the floorplan. Functional mode holds scan_en low, and the shift mode is
# the project's own to test.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the floorplan, and scan_out is tied low in the RTL until then"

# The frame word carries the first row in bits 11:0 and the last row in bits 27:16, and the
# interface specification leaves the other bits unused.
[[allow]]
what = "unread_input"
names = ["s_frame_tdata[12]", "s_frame_tdata[13]", "s_frame_tdata[14]", "s_frame_tdata[15]",
         "s_frame_tdata[28]", "s_frame_tdata[29]", "s_frame_tdata[30]", "s_frame_tdata[31]"]
reason = "frame word bits outside first (11:0) and last (27:16) are ignored by the interface"
