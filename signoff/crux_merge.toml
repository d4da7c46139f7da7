include = ["signoff/crux_merge.limits.toml", "signoff/crux_merge.$variant.toml"]
name = "crux_merge-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/crux_merge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crux_merge.shift.sdc"]

# Pin budgets, derived from the top's port budgets and the channel wires
[[timing.port]]
name = ["src*_valid", "src*_null", "src*_idle", "src*_data*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["src*_credit"]
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["shared_event*", "rst_n", "reg_valid", "reg_write", "reg_addr*", "reg_wdata*", "ts_value*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# The enable is decoded at the top from the bridge's access registers and lands on a single flop here.
[[timing.port]]
name = ["reg_enable"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["reg_rdata*", "reg_drained"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["trace_valid", "trace_data*", "trace_ready"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.272]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.272]

# A quarter of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load at every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan flops replace the mapped flops after floorplanning, and the chains are stitched after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL declares the scan ports and ties scan_out low"
