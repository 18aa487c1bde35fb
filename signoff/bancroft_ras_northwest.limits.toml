# Bancroft-RAS northwest derivative targets at 125 MHz, from the specification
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

# Outline of the derivative: the top's slot is 3.00 mm wide, with the DDR and fetch block in a notch of about
# 40% x 40% at the northwest; the area left by macros and halos is filled to 50% by the 1.041 mm2 of placed cells
# of the base with spares, which gives a bounding box of about 4.85e6 um2
[[goal]]
figure = "die_width_um"
max = 3000.0

[[goal]]
figure = "die_area_um2"
max = 4.90e6

# Power on the sustained workload, with the datapath's register groups clock-gated
[[goal]]
figure = "power_mw"
max = 55.0
