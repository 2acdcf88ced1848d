# ==========================================================================
# abelia_fim.toml  Sign-off of the Abelia-FIM slice, 1,000 MHz grade
# ==========================================================================
# The layout closed at 952 ps, timed at the mission's 1,000 ps.
include = ["signoff/abelia_fim.limits.toml", "signoff/layout.toml", "signoff/base.toml"]
design  = "design.json"

# Modes. The functional constraints read the grade's period from
# CLOCK_PERIOD_PS; scan shift runs at 100 MHz in both grades.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
