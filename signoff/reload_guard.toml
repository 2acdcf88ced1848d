# ==========================================================================
# reload_guard.toml  Build files and views of the reload-guard revision
# ==========================================================================
# Included by both grades' configurations of the revision: the change of
# eco/reload_guard.chg on release 1.3's layout (flow variant
# metal_reload_guard), against the patched RTL synthesized as the flow
# variant reload_guard.
[files]
synth = "build/flow/results/asap7/abelia_fim/reload_guard/1_2_yosys.v"
odb   = "build/flow/results/asap7/abelia_fim/metal_reload_guard/6_final.odb"
gds   = "build/flow/results/asap7/abelia_fim/metal_reload_guard/6_final.gds"

# Every base mask but metal and via stays. The function changes, so logic
# is not kept and equivalence with the patched RTL stands in for it.
[frozen]
start  = "build/flow/results/asap7/abelia_fim/base/6_final.odb"
keep   = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree"]
reason = "a change of function on metal alone reuses every base mask of the released layout"

# The revision's timing models, and its abstract, which must equal the base's
[[rebuilt]]
committed = "views/reload_guard/abelia_fim_*.lib"
built = "build/views_reload_guard/abelia_fim_*.lib"

[[rebuilt]]
committed = "views/abelia_fim.lef"
built = "build/views_reload_guard/abelia_fim.lef"
