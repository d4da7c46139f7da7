design = "designs/crux_pmu.json"
