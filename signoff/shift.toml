# ==========================================================================
# shift.toml  Scan shift mode of every configuration
# ==========================================================================
# Included last by all five configurations, after the grade's functional
# mode. Scan shift runs at 100 MHz in both grades.
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
