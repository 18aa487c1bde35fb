# Bancroft-RAS revision B targets, from the specification
kind = "block"
kit = "ihp-sg13g2"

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

[[goal]]
figure = "eco_instances_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 3.0
