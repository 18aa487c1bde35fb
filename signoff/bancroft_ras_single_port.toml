# Single-port derivative: the northwest derivative with its two mesh buffers on single-port 512x32 macros, in the same
# 3.00 mm slot and 1,200 x 646.38 um notch, with a lower die. Its RTL is ECO 2's copy with the single-port patches,
# and its port budgets are the northwest derivative's (revision B's), which the constraints take with REVISION = B.
include = ["signoff/bancroft_ras_single_port.limits.toml", "signoff/bancroft_ras_single_port.structure.toml", "signoff/bancroft_ras_single_port.power.toml"]
design = "build/single_port/design.json"

[vars]
results = "build/bancroft_ras_single_port/results/ihp-sg13g2/bancroft_ras/base"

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
name = "single_port_address_select_swapped"
patch = "tests/faults/single_port_address_select_swapped.patch"
build = "make single-port-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/single_port_pixel_revision_a_budget.patch"
fails = "sdc"

[[fault]]
name = "ring_refetch_pulse"
patch = "tests/faults/ring_refetch_pulse.patch"
build = "make single-port-copy"
fails = "bench"
