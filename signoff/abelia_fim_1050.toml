# ==========================================================================
# abelia_fim_1050.toml  Sign-off of the Abelia-FIM slice, 1,050 MHz grade
# ==========================================================================
# The same layout timed at 952 ps (1,050.4 MHz), the period the flow closes.
include = ["signoff/abelia_fim_1050.limits.toml", "signoff/layout.toml", "signoff/base.toml"]
design  = "design.json"

# Modes. The functional constraints read the grade's period from
# CLOCK_PERIOD_PS; scan shift runs at 100 MHz in both grades.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Power at the grade's period: the bench takes the first +period_ns it is
# given, so this one comes before the 1.0 ns that sign-off appends
[power]
workload = "test=workload +period_ns=0.952"
