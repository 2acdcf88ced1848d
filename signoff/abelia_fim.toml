# ==========================================================================
# abelia_fim.toml  Sign-off configuration of the Abelia-FIM slice
# ==========================================================================
include = "signoff/abelia_fim.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/abelia_fim/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/abelia_fim/base/6_final.odb"
gds   = "build/flow/results/asap7/abelia_fim/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
