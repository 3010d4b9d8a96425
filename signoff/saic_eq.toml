# Sign-off of saic_eq at 143 MHz, one flat level: the locked limits of the
# grade and what both grades share
include = ["signoff/saic_eq.limits.toml", "signoff/saic_eq_common.toml"]
design = "design.json"

# Project goal of release 5.0 at both grades: the one netlist, synthesized
# against the 156 MHz constraints (specification, section Speed grades)
[[goal]]
figure = "synth_cells"
max = 46000

# Power on the workload at the typical corner, release 5.0 goal at 143 MHz
# (4.0 drew 21.60 mW), with the clock and register shares recorded beside it
[[goal]]
figure = "power_mw"
max = 24.0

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
vars = { CORE_PERIOD_NS = "6.993" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
