# Flow settings of the 125 MHz speed grade, read after flow/config.mk

# The core clock's period and the bound on crossings and asynchronous inputs, which the constraints read
export SPEED_GRADE
export CORE_PERIOD_NS = 8.0
export CROSSING_BOUND_NS = 8.0

# The drain's output stage at the foot of the southeast corridor, between revision A's pixel pins on the
# east edge (y 370 to 508 um) and revision B's at the corridor's foot (flow/regions.tcl)
export DRAIN_OUTPUT_REGION = 3062 120 3238 400

# Setup repair on the routed database's own extraction, to this margin in ns (flow/eco_setup.tcl)
export ECO_SETUP_MARGIN = 0.35
