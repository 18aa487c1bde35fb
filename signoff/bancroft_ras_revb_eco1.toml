include = ["signoff/bancroft_ras_revb.limits.toml", "signoff/bancroft_ras.limits.toml", "signoff/bancroft_ras.structure.toml", "signoff/bancroft_ras.power.toml"]
design = "build/eco1/design.json"

[vars]
frozen = "build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/revb"
results = "build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/revb_eco1"

[files]
synth = "build/bancroft_ras/eco1/synth/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 adds the late-tile counter by a functional ECO on the routed revision B layout of release 1.2, which may only add and resize cells, move the new ones and reroute"

[[mode]]
name = "func"
sdc = ["constraints/bancroft_ras.func.sdc"]
vars = { REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/bancroft_ras.shift.sdc"]
vars = { REVISION = "B" }

[[fault]]
name = "eco1_flop_out_of_chain"
build = 'python3 tests/faults/eco1_damage.py skip-chain "u_config_ring.status_store_q\[105\]" build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/revb_eco1/6_final.def'
command = "python3 scripts/check_floorplan.py --revision B --placed-def build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base/3_place.def build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/revb_eco1/6_final.def"
says = "FAIL chains"
needs = ["build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base/3_place.def", "build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/revb_eco1/6_final.def"]
