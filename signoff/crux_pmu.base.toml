design = "designs/crux_pmu.json"

[files]
synth = "build/base/crux_pmu/1_synth.v"
odb = "build/base/crux_pmu/8_repair.odb"

# Partitions as placed. Their Liberty at every corner and their GDS come with the routed views.
[[macro]]
name = "crux_sched"
lef = "build/base/crux_sched/views/crux_sched.lef"

[[macro]]
name = "crux_merge"
lef = "build/base/crux_merge/views/crux_merge.lef"
