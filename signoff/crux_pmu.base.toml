design = "designs/crux_pmu.json"

[files]
synth = "build/base/crux_pmu/1_synth.v"
odb = "build/base/crux_pmu/14_final.odb"
gds = "build/base/crux_pmu/final/crux_pmu.gds"

# Partitions as routed, with a timing view written at each corner in a session of its own
[[macro]]
name = "crux_sched"
lef = "build/base/crux_sched/views/crux_sched.lef"
gds = "build/base/crux_sched/final/crux_sched.gds"
lib = { slow = "build/base/crux_sched/views/crux_sched.SS.lib", typical = "build/base/crux_sched/views/crux_sched.TT.lib", fast = "build/base/crux_sched/views/crux_sched.FF.lib" }

[[macro]]
name = "crux_merge"
lef = "build/base/crux_merge/views/crux_merge.lef"
gds = "build/base/crux_merge/final/crux_merge.gds"
lib = { slow = "build/base/crux_merge/views/crux_merge.SS.lib", typical = "build/base/crux_merge/views/crux_merge.TT.lib", fast = "build/base/crux_merge/views/crux_merge.FF.lib" }
