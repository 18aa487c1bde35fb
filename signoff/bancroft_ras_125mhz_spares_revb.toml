# 125 MHz grade with spare cells, revision B: revision B's ECO on the routed revision A with spares, under
# revision B's budgets
include = ["signoff/bancroft_ras_revb.limits.toml", "signoff/bancroft_ras_125mhz.limits.toml", "signoff/bancroft_ras.structure.toml", "signoff/bancroft_ras.power.toml"]
design = "build/grade125/design.json"

[vars]
frozen = "build/bancroft_ras_125mhz_spares/results/ihp-sg13g2/bancroft_ras/base"
results = "build/bancroft_ras_125mhz_spares/results/ihp-sg13g2/bancroft_ras/revb"

[files]
synth = "$frozen/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the pixel stream moves to the south edge by an ECO on the routed revision A layout of the grade with spares, which may only add, resize and move cells and reroute"

[[mode]]
name = "func"
sdc = ["constraints/bancroft_ras.func.sdc"]
vars = { REVISION = "B", CORE_PERIOD_NS = "8.0", CROSSING_BOUND_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/bancroft_ras.shift.sdc"]
vars = { REVISION = "B", CORE_PERIOD_NS = "8.0", CROSSING_BOUND_NS = "8.0" }

[[fault]]
patch = "tests/faults/spares_revb_keeps_115mhz_period.patch"
fails = "sdc"
