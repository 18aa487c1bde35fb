# 125 MHz grade with spares, revision B with ECO 2: the same rewiring of spares on the base's routed revision B
include = ["signoff/bancroft_ras_revb.limits.toml", "signoff/bancroft_ras_125mhz.limits.toml", "signoff/bancroft_ras.structure.toml", "signoff/bancroft_ras.power.toml"]
design = "build/grade125_eco2/design.json"

[vars]
frozen = "build/bancroft_ras_125mhz_spares/results/ihp-sg13g2/bancroft_ras/revb"
results = "build/bancroft_ras_125mhz_spares/results/ihp-sg13g2/bancroft_ras/revb_eco2"

[files]
synth = "build/bancroft_ras_125mhz_spares/eco2/synth/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[frozen]
start = "$frozen/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "ECO 2 is a metal-only change on the base's routed layout: spares are rewired in place and only the touched nets are routed again, on Metal2 to Metal4, so the base layers, the power grid's layers (Metal1 rails, Metal5 and TopMetal1 straps), the layers above Metal4 and Via1 (the base has a via and a Metal2 stub on every spare gate's output, and the change keeps every via from Metal1) stay as taped out"

[[mode]]
name = "func"
sdc = ["constraints/bancroft_ras.func.sdc"]
vars = { REVISION = "B", CORE_PERIOD_NS = "8.0", CROSSING_BOUND_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/bancroft_ras.shift.sdc"]
vars = { REVISION = "B", CORE_PERIOD_NS = "8.0", CROSSING_BOUND_NS = "8.0" }

[[fault]]
patch = "tests/faults/eco2_revb_keeps_115mhz_period.patch"
fails = "sdc"

[[fault]]
name = "revb_eco2_moves_base_cell"
build = 'python3 tests/faults/eco2_damage.py move u_mesh_ingress.buffer0_node build/bancroft_ras_125mhz_spares/results/ihp-sg13g2/bancroft_ras/revb_eco2/6_final.def'
fails = "frozen"

[[fault]]
name = "revb_eco2_rtl_undone"
patch = "tests/faults/eco2_rtl_undone.patch"
build = "make eco2-copy"
fails = "rtl"
