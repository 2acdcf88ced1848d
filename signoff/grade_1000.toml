# ==========================================================================
# grade_1000.toml  Functional mode of the 1,000 MHz grade
# ==========================================================================
# Included by abelia_fim.toml (the base layout) and
# abelia_fim_reload_guard.toml (the reload-guard revision), which time
# their layouts at the mission's 1,000 ps. The functional constraints read
# the grade's period from CLOCK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }
