design = "designs/crux_sched.json"

[files]
synth = "build/base/crux_sched/1_synth.v"
odb = "build/base/crux_sched/14_final.odb"
gds = "build/base/crux_sched/final/crux_sched.gds"
