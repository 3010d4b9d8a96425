# Sign-off of saic_eq at 156 MHz, the speed grade of release 5.0, one flat
# level: the locked limits of the grade and what both grades share
include = ["signoff/saic_eq_156.limits.toml", "signoff/saic_eq_common.toml"]
design = "design_156.json"

# Project goal of release 5.0 at both grades: the one netlist, synthesized
# against the 156 MHz constraints (specification, section Speed grades)
[[goal]]
figure = "synth_cells"
max = 46000

# Power on the workload at the typical corner, release 5.0 goal at 156 MHz,
# with the clock and register shares recorded beside it
[[goal]]
figure = "power_mw"
max = 26.5

[[goal]]
figure = "clock_power"
value = "clock_power_mw"

[[goal]]
figure = "sequential_power"
value = "sequential_power_mw"

# The functional constraints take the grade's core period (specification,
# section Speed grades)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.410" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
