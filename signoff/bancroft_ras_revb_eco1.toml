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
except = ["u_tile_drain.late_wait_q*", "u_config_ring.late_tiles_q*", "u_config_ring.status_snapshot_q[105]*",
  "u_config_ring.status_snapshot_q[106]*", "u_config_ring.status_snapshot_q[107]*",
  "u_config_ring.status_snapshot_q[108]*", "u_config_ring.status_snapshot_q[109]*",
  "u_config_ring.status_snapshot_q[110]*", "u_config_ring.status_snapshot_q[111]*",
  "u_config_ring.status_capture_q[105]*", "u_config_ring.status_capture_q[106]*",
  "u_config_ring.status_capture_q[107]*", "u_config_ring.status_capture_q[108]*",
  "u_config_ring.status_capture_q[109]*", "u_config_ring.status_capture_q[110]*",
  "u_config_ring.status_capture_q[111]*", "u_config_ring.status_store_q[105]*", "u_config_ring.status_store_q[106]*",
  "u_config_ring.status_store_q[107]*", "u_config_ring.status_store_q[108]*", "u_config_ring.status_store_q[109]*",
  "u_config_ring.status_store_q[110]*", "u_config_ring.status_store_q[111]*"]
reason = "ECO 1 adds the late-tile counter by a functional ECO on the routed revision B layout of release 1.2, which may only add and resize cells, move the new ones and reroute. The 29 new flops of the late-tile counter and its status bits are new sinks of existing clock leaves, and are excepted from the clock tree by name"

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
