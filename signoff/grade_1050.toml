# ==========================================================================
# grade_1050.toml  Modes and power of the 1,050 MHz grade
# ==========================================================================
# Included by abelia_fim_1050.toml (the base layout) and
# abelia_fim_metal.toml (the rehearsal change), which time their layouts
# at 952 ps (1,050.4 MHz). The functional constraints read the grade's
# period from CLOCK_PERIOD_PS; scan shift runs at 100 MHz in both grades.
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
