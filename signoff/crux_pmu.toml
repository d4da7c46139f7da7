include = ["signoff/crux_pmu.limits.toml", "signoff/crux_pmu.$variant.toml"]
name = "crux_pmu-$variant"

[vars]
variant = "base"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/crux_pmu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crux_pmu.shift.sdc"]

# Scan flops replace the mapped flops after floorplanning, and the chains are stitched after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL declares the scan ports and ties the top's scan_out bits low"
