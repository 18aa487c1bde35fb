# Flow settings of the 125 MHz speed grade, read after flow/config.mk

# The core clock's period and the bound on crossings and asynchronous inputs, which the constraints read
export SPEED_GRADE
export CORE_PERIOD_NS = 8.0
export CROSSING_BOUND_NS = 8.0
