# Flow settings of the spare cell variant, read after the speed grade's settings

export SPARES

# Cells of each cluster, as master and count
# The mesh ingress's buffer control gets the larger mix, because the short-mesh change lands there.
export SPARE_MIX = sg13g2_sdfrbpq_1 6 sg13g2_nand2_1 8 sg13g2_nor2_1 8 sg13g2_inv_1 6 sg13g2_buf_1 4 \
  sg13g2_mux2_1 2 sg13g2_xor2_1 2 sg13g2_a21oi_1 4 sg13g2_dlygate4sd3_1 4
export SPARE_MIX_MESH = sg13g2_sdfrbpq_1 10 sg13g2_nand2_1 12 sg13g2_nor2_1 12 sg13g2_inv_1 10 sg13g2_buf_1 6 \
  sg13g2_mux2_1 6 sg13g2_xor2_1 4 sg13g2_a21oi_1 6 sg13g2_dlygate4sd3_1 6

# Inputs on one tie cell, the library's default fanout limit
export SPARE_TIE_FANOUT = 8

# Width of a cluster's block in um before detailed placement
export SPARE_CLUSTER_WIDTH = 50

# Revision B's ECO puts pix_tready's input buffer at its new pin, and the gates that it drives beside it
export REVB_INPUT_AT_PIN = 1
