include = ["signoff/crux_pmu.limits.toml", "signoff/crux_pmu.$variant.toml"]
name = "crux_pmu-$variant"

# axi_clk is core_clk divided by two outside the block, with a common zero, and the register bus crosses between
# them on plain timed paths.
related_clocks = [["core_clk", "axi_clk"]]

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

# The slave answers OKAY or SLVERR and never EXOKAY, and it ignores address bits 1 and 0 and the protection bits,
# as the interface states.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp"]
reason = "responses are OKAY or SLVERR for writes and OKAY for reads"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "address bits 1 and 0 and the protection bits are accepted and ignored"
