# ==========================================================================
# abelia_fim_metal.toml  Sign-off of the rehearsal change on metal alone
# ==========================================================================
# The base layout with the change of eco/rehearsal.chg routed on metal
# alone (flow/metal_eco.tcl, flow variant metal_rehearsal), timed at 952 ps under the 1,050 MHz grade's
# limits, with its modes and power (grade_1050.toml), and compared with the
# base's final database.
include = ["signoff/abelia_fim_1050.limits.toml", "signoff/layout.toml", "signoff/grade_1050.toml", "signoff/shift.toml"]
design  = "design.json"

# The change keeps the function, so the base's synthesized netlist stands
[files]
synth = "build/flow/results/asap7/abelia_fim/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/abelia_fim/metal_rehearsal/6_final.odb"
gds   = "build/flow/results/asap7/abelia_fim/metal_rehearsal/6_final.gds"

# Everything but the metal and via layers stays as in the base
[frozen]
start  = "build/flow/results/asap7/abelia_fim/base/6_final.odb"
keep   = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree", "logic"]
reason = "a change on metal alone after tape-out reuses every base mask of the released layout"
