# Final revision: same RTL with the final revision package, laid out in the base's floorplan on the partitions'
# final-revision views
design = "designs/crux_pmu_final.json"

[files]
synth = "build/final/crux_pmu/1_synth.v"
odb = "build/final/crux_pmu/14_final.odb"
gds = "build/final/crux_pmu/final/crux_pmu.gds"

# Partitions as routed, with a timing view written at each corner in a session of its own
[[macro]]
name = "crux_sched"
lef = "build/final/crux_sched/views/crux_sched.lef"
gds = "build/final/crux_sched/final/crux_sched.gds"
lib = { slow = "build/final/crux_sched/views/crux_sched.SS.lib", typical = "build/final/crux_sched/views/crux_sched.TT.lib", fast = "build/final/crux_sched/views/crux_sched.FF.lib" }

[[macro]]
name = "crux_merge"
lef = "build/final/crux_merge/views/crux_merge.lef"
gds = "build/final/crux_merge/final/crux_merge.gds"
lib = { slow = "build/final/crux_merge/views/crux_merge.SS.lib", typical = "build/final/crux_merge/views/crux_merge.TT.lib", fast = "build/final/crux_merge/views/crux_merge.FF.lib" }

# The cluster top places one abstract of the block for both revisions, so the final keeps the base's pin shapes, their
# order along each edge and the die and core outline.
[frozen]
start = "build/base/crux_pmu/14_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the cluster top places both revisions from one abstract, so the final must keep the base's pins and outline exactly"
