# ==========================================================================
# abelia_fim_1050.toml  Sign-off of the Abelia-FIM slice, 1,050 MHz grade
# ==========================================================================
# The same layout timed at 952 ps (1,050.4 MHz), the period the flow closes.
# Modes and power are the grade's (grade_1050.toml).
include = ["signoff/abelia_fim_1050.limits.toml", "signoff/layout.toml", "signoff/base.toml", "signoff/grade_1050.toml", "signoff/shift.toml"]
design  = "design.json"
