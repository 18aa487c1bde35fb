include = ["signoff/bancroft_ras.limits.toml", "signoff/bancroft_ras.structure.toml", "signoff/bancroft_ras.power.toml"]
design = "design.json"

[vars]
results = "build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bancroft_ras.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bancroft_ras.shift.sdc"]
