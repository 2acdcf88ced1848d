# ==========================================================================
# grade_1050.toml  Modes and power of the 1,050 MHz grade
# ==========================================================================
# Included by abelia_fim_1050.toml (the base layout),
# abelia_fim_metal.toml (the rehearsal change) and
# abelia_fim_reload_guard_1050.toml (the reload-guard revision), which
# time their layouts at 952 ps (1,050.4 MHz). The functional constraints
# read the grade's period from CLOCK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "952" }

# Power at the grade's period: the bench takes the first +period_ns it is
# given, so this one comes before the 1.0 ns that sign-off appends
[power]
workload = "test=workload +period_ns=0.952"
