# Bancroft-RAS single-port derivative targets at 125 MHz, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["trap_*", "mesh_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk_*", "rst_*", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_fill_pixels_per_cycle"
min = 20.0

[[goal]]
figure = "bench_drain_pixels_per_cycle"
min = 8.0

# Outline of the derivative: the northwest derivative's slot, 3.00 mm wide, with the same DDR and fetch block in
# its notch of 1,200 x 646.38 um; the two single-port mesh buffers give back about 0.154 mm2 of macro and halo,
# so the box at 50% utilization is about 4.69e6 um2 (4.663e6 to 4.747e6 um2 at 51% to 49%), held to the main
# block's goal of 4.75e6 um2
[[goal]]
figure = "die_width_um"
max = 3000.0

[[goal]]
figure = "die_area_um2"
max = 4.75e6

# Power on the sustained workload, with the datapath's register groups clock-gated
[[goal]]
figure = "power_mw"
max = 55.0
