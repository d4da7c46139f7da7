design = "designs/crux_sched.json"

[files]
synth = "build/base/crux_sched/1_synth.v"
odb = "build/base/crux_sched/14_final.odb"
gds = "build/base/crux_sched/final/crux_sched.gds"

# The base revision keeps the final revision's pins, so that both share one outline, and only the final's
# context filter reads the warp contexts.
[[allow]]
what = "unread_input"
names = ["sched_warp_ctx"]
reason = "read only by the final revision's context filter; the base keeps the final's pins"
