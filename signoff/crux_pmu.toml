include = ["signoff/crux_pmu.limits.toml", "signoff/crux_pmu.$variant.toml"]
name = "crux_pmu-$variant"

[vars]
variant = "base"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
