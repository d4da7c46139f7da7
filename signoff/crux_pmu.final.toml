# Final revision: same RTL with the final revision package; its layout follows the base's
design = "designs/crux_pmu_final.json"

[files]
synth = "build/final/crux_pmu/1_synth.v"
odb = "build/final/crux_pmu/8_repair.odb"
