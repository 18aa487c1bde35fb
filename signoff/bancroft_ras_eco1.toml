include = ["signoff/bancroft_ras.limits.toml", "signoff/bancroft_ras.structure.toml", "signoff/bancroft_ras.power.toml"]
design = "build/eco1/design.json"

[vars]
frozen = "build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base"
results = "build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/eco1"

[files]
synth = "build/bancroft_ras/eco1/synth/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 adds the late-tile counter by a functional ECO on the routed revision A layout of release 1.2, which may only add and resize cells, move the new ones and reroute"

[[goal]]
figure = "eco_instances_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 3.0

[[mode]]
name = "func"
sdc = ["constraints/bancroft_ras.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bancroft_ras.shift.sdc"]

[[fault]]
name = "eco1_new_clock_buffer"
build = 'python3 tests/faults/eco1_damage.py clock-buffer "u_config_ring.late_tiles_q\[0\]" build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/eco1/6_final.def'
fails = "frozen"
