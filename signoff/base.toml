# ==========================================================================
# base.toml  Build files and hand-off views of the base layout
# ==========================================================================
# Included by both grades' configurations, which sign off the one layout.
[files]
synth = "build/flow/results/asap7/abelia_fim/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/abelia_fim/base/6_final.odb"
gds   = "build/flow/results/asap7/abelia_fim/base/6_final.gds"

# Hand-off views kept in the repository, written by scripts/views.tcl
[[rebuilt]]
committed = "views/abelia_fim.lef"
built = "build/views/abelia_fim.lef"

[[rebuilt]]
committed = "views/abelia_fim_*.lib"
built = "build/views/abelia_fim_*.lib"
