# ==========================================================================
# abelia_fim.toml  Sign-off of the Abelia-FIM slice, 1,000 MHz grade
# ==========================================================================
# The layout closed at 952 ps, timed at the mission's 1,000 ps.
include = ["signoff/abelia_fim.limits.toml", "signoff/layout.toml", "signoff/base.toml", "signoff/grade_1000.toml", "signoff/shift.toml"]
design  = "design.json"
