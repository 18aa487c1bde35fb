# Northwest derivative: release 1.5's function with ECO 2's short-mesh rule built from RTL (ECO 2's copy), at
# 125 MHz with spare cells, laid out anew in a 3.00 mm slot notched at its northwest corner. Its port budgets
# are revision B's (trapezoid and mesh streams 4.3 ns, pixel stream 4.6 ns), which the constraints take with
# REVISION = B.
include = ["signoff/bancroft_ras_northwest.limits.toml", "signoff/bancroft_ras.structure.toml", "signoff/bancroft_ras_northwest.power.toml"]
design = "build/grade125_eco2/design.json"

[vars]
results = "build/bancroft_ras_northwest/results/ihp-sg13g2/bancroft_ras/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bancroft_ras.func.sdc"]
vars = { REVISION = "B", CORE_PERIOD_NS = "8.0", CROSSING_BOUND_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/bancroft_ras.shift.sdc"]
vars = { REVISION = "B", CORE_PERIOD_NS = "8.0", CROSSING_BOUND_NS = "8.0" }

[[fault]]
patch = "tests/faults/northwest_keeps_115mhz_period.patch"
fails = "sdc"

[[fault]]
patch = "tests/faults/northwest_pixel_revision_a_budget.patch"
fails = "sdc"
