include = ["signoff/aralia_foht.limits.toml", "signoff/power_sources.toml", "signoff/aralia_foht.common.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# steady state of the workload, member 0's frames 8 to 11 after alignment, with reads in about 66% of the
# core cycles. The times are tp_on's edges as scripts/power_window.sh prints them.
[power]
from_ns = 22320.951
to_ns = 41004.087
