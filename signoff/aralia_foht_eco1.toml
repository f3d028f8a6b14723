include = ["signoff/aralia_foht.limits.toml", "signoff/power_sources.toml", "signoff/aralia_foht.common.toml"]
name = "aralia_foht_eco1"
design = "$eco/design.json"
patience = 4

[vars]
build = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"
