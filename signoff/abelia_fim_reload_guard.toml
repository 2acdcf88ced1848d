# ==========================================================================
# abelia_fim_reload_guard.toml  Reload-guard revision, 1,000 MHz grade
# ==========================================================================
# Release 1.3's layout with the reload guard made on metal alone, timed at
# the mission's 1,000 ps. Bench, model and RTL are the patched copy.
include = ["signoff/abelia_fim.limits.toml", "signoff/layout.toml", "signoff/reload_guard.toml", "signoff/grade_1000.toml", "signoff/shift.toml"]
design  = "build/reload_guard/src/design.json"
