# Bank partition: the parts of its sign-off configuration that both speed grades share

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan is stitched after the floorplan. Functional mode holds scan_en low; the shift mode is the
# project's own to test.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the floorplan, and scan_out is tied low in the RTL until then"
