# ==========================================================================
# abelia_fim_reload_guard_1050.toml  Reload-guard revision, 1,050 MHz grade
# ==========================================================================
# Release 1.3's layout with the reload guard made on metal alone, timed at
# 952 ps (1,050.4 MHz). Bench, model and RTL are the patched copy.
include = ["signoff/abelia_fim_1050.limits.toml", "signoff/layout.toml", "signoff/reload_guard.toml", "signoff/grade_1050.toml", "signoff/shift.toml"]
design  = "build/reload_guard/src/design.json"
