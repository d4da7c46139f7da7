design = "designs/crux_merge.json"

[files]
synth = "build/base/crux_merge/1_synth.v"
odb = "build/base/crux_merge/8_repair.odb"
