# Flow settings of the northwest derivative, read after the speed grade's and the spare cells' settings
# The derivative is release 1.5's function with ECO 2's short-mesh rule built from RTL, at 125 MHz, with spare
# cells, laid out anew in a slot 3.00 mm wide whose northwest corner holds the top's DDR and fetch block. Its
# plan is the document The northwest derivative.

export VARIANT

# Port budgets: trapezoid and mesh streams 4.3 ns, pixel stream 4.6 ns, which are revision B's, so the
# constraints take revision B's branch
export REVISION = B

# Outline from the placed cell area, at 50% of the area left by macros and halos, in a slot 3,000 um wide
# with a notch of 40% by 40% at the northwest. The cell area is the derivative's first placement (run 38a, from
# an outline derived from 1.042 mm2), spares, diodes and placement repair included.
FLOORPLAN_SCRIPT = flow/northwest_floorplan.py
FLOORPLAN_SCRIPTS = flow/floorplan.py flow/northwest_floorplan.py flow/northwest_floorplan_hook.tcl \
  flow/northwest_regions.tcl
export POST_FLOORPLAN_TCL = flow/northwest_floorplan_hook.tcl
FLOORPLAN_ARGS = --cell-area 1.053e6 --utilization 0.50 --die-width 3000 --notch-width-share 0.40 \
  --notch-height-share 0.40

# Global placement density
# With the core band 58% full, the placer packed the cells at the crossing gaps' feet to 72%, where the
# mesh rows and the records meet the lanes, and global routing overflowed there (run 38i); at 0.65 they
# spread along the band.
export PLACE_DENSITY = 0.65

# The drain's output stage at the core band's east end, beside the pixel pins (flow/regions.tcl); the box
# comes from the floorplan (outline.mk)
export DRAIN_OUTPUT_REGION = $(NORTHWEST_DRAIN_OUTPUT_REGION)

# Spare cells of each cluster, as master and count (document The northwest derivative, section Spare cells)
# ECO 2 used 12 nand2, 7 inv, 6 a21oi, 5 nor2, 3 mux2, 2 xor2 and one flop of the mesh control cluster. Every
# cluster holds at least ECO 2's count of each function, so that any unit can take a change of ECO 2's size,
# and the mesh control cluster twice ECO 2's count, so that ECO 2's own count is still free after a change like
# it. Every cluster gets antenna diode cells, so that a metal-only change can mend an antenna without a base cell.
export SPARE_MIX = sg13g2_sdfrbpq_1 6 sg13g2_nand2_1 12 sg13g2_nor2_1 8 sg13g2_inv_1 7 sg13g2_buf_1 4 \
  sg13g2_mux2_1 3 sg13g2_xor2_1 2 sg13g2_a21oi_1 6 sg13g2_dlygate4sd3_1 4 sg13g2_antennanp 4
export SPARE_MIX_MESH = sg13g2_sdfrbpq_1 10 sg13g2_nand2_1 24 sg13g2_nor2_1 12 sg13g2_inv_1 14 sg13g2_buf_1 6 \
  sg13g2_mux2_1 6 sg13g2_xor2_1 4 sg13g2_a21oi_1 12 sg13g2_dlygate4sd3_1 6 sg13g2_antennanp 6

# Setup repair on the routed database's own extraction, to this margin in ns (flow/eco_setup.tcl)
# Sign-off's extraction read the derivative 0.07 ns slower than the flow's (run 39: +0.298 against +0.367 ns),
# and left an inv_1 with 1.03 ns of slew on 784 um of wire on the path from the drain's read address to bank
# 3's A_MEN, under 0.3 ns of slack; at 0.45 ns the repair reaches that path and sizes its driver.
export ECO_SETUP_MARGIN = 0.45

