include = ["signoff/bancroft_ras_revb.limits.toml", "signoff/bancroft_ras.limits.toml", "signoff/bancroft_ras.structure.toml", "signoff/bancroft_ras.power.toml"]
design = "design.json"

[vars]
frozen = "build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base"
results = "build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/revb"

[files]
synth = "$frozen/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the pixel stream moves to the south edge by an ECO on the routed revision A layout, which may only add, resize and move cells and reroute"

[[mode]]
name = "func"
sdc = ["constraints/bancroft_ras.func.sdc"]
vars = { REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/bancroft_ras.shift.sdc"]
vars = { REVISION = "B" }

[[fault]]
patch = "tests/faults/revb_keeps_revision_a_budgets.patch"
fails = "sdc"
