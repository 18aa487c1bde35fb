# 125 MHz grade with spare cells, revision A: the grade's layout with spare clusters beside every unit's control
include = ["signoff/bancroft_ras_125mhz.limits.toml", "signoff/bancroft_ras.structure.toml", "signoff/bancroft_ras.power.toml"]
design = "build/grade125/design.json"

[vars]
results = "build/bancroft_ras_125mhz_spares/results/ihp-sg13g2/bancroft_ras/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bancroft_ras.func.sdc"]
vars = { CORE_PERIOD_NS = "8.0", CROSSING_BOUND_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/bancroft_ras.shift.sdc"]
vars = { CORE_PERIOD_NS = "8.0", CROSSING_BOUND_NS = "8.0" }

[[fault]]
patch = "tests/faults/spares_keeps_115mhz_period.patch"
fails = "sdc"
