design = "designs/crux_merge.json"

[files]
synth = "build/base/crux_merge/1_synth.v"
odb = "build/base/crux_merge/14_final.odb"
gds = "build/base/crux_merge/final/crux_merge.gds"
