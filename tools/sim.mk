# Gate-level simulation with Poppy

SIMULATOR = poppy
SIM_BUILD ?= build/sim
SIM_THREADS ?= 4
SIM_TIME_LIMIT ?= 300

CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_MODEL_DIR)/$(SRAM_NAME).v

# Run a testbench on a netlist in four states from X, with the kit's cell models and no delays
# The arguments are the testbench top, its sources, the work folder and the plusargs, and the log is
# sim.log in the work folder. The SRAM model is read with FUNCTIONAL, because its timed view waits on
# delays that -nospecify removes. A run stopped at the time limit fails like any other.
simulate = ( mkdir -p $(3); \
  printf '%s\n' -nospecify +define+FUNCTIONAL $(SIM_MODELS) $(2) > $(3)/files.f; \
  start=$$SECONDS; status=0; \
  timeout $(SIM_TIME_LIMIT) $(SIMULATOR) sim -f $(3)/files.f --top $(1) --threads $(SIM_THREADS) $(4) 2>&1 \
    | tee $(3)/sim.log || status=$$?; \
  if [ $$status -eq 124 ]; then echo "sim: $(1) stopped at the limit of $(SIM_TIME_LIMIT) s"; fi; \
  echo "sim: $(1) exit $$status after $$((SECONDS - start)) s"; \
  exit $$status )

# Build a testbench into one program with the simulator's Verilator front end, as the sign-off bench is built
# The arguments are the testbench top, its sources and the build folder, and the program is bench in that folder.
BENCH_BUILD_JOBS ?= 8
build_bench = $(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module $(1) --Mdir $(3) -o bench -j $(BENCH_BUILD_JOBS) $(2)
