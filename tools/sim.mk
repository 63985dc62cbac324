# Testbench runs in Poppy, four-state, one run a call:
#   make -f tools/sim.mk sim-bench SIM_TEST=workload SIM_SEED=1

SIM_TEST ?= workload
SIM_SEED ?= 1
SIM_PERIOD ?= 10
SIM_THREADS ?= 2
SIM_RUNS := workload idle reset_core reset_ring partition budget preload ecc axi_error registers region ordering

SIM_DIR := build/tb/sim
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SIM_BENCH := tb/slc_tb_pkg.sv tb/slc_ref_model.sv tb/slc_port_driver.sv tb/slc_axi_memory.sv \
	tb/slc_ring_driver.sv tb/slc_timer_driver.sv tb/slc_tb.sv

.PHONY: sim-bench sim-bench-all sim-depth

# The kit's SRAM models print every access, so the run takes a quiet copy of them.
$(SIM_DIR)/%.v: $(SIM_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(SIM_DIR)/files.f: design.json $(SIM_BENCH) $(foreach macro,$(SIM_MACROS),$(SIM_DIR)/$(macro).v)
	@mkdir -p $(dir $@)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	  $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(foreach macro,$(SIM_MACROS),$(SIM_DIR)/$(macro).v) > $@
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" >> $@
	printf '%s\n' $(SIM_BENCH) >> $@

sim-bench: $(SIM_DIR)/files.f
	poppy sim -f $< --top slc_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) +test=$(SIM_TEST) +period_ns=$(SIM_PERIOD)

sim-bench-all: $(SIM_DIR)/files.f
	@for run in $(SIM_RUNS); do \
	  poppy sim -f $< --top slc_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) +test=$$run +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/$$run.log 2>&1 && echo "$$run passed" || { echo "$$run failed, see $(SIM_DIR)/$$run.log"; failed=1; }; \
	done; test -z "$$failed"

# The port rate run at small queue depths, and at depth 2 the budget example with replayed misses,
# budgets of one slot, the misses behind double-bit errors and the preload walk beside core 0's misses,
# each depth built from its own file list and cache:
#   make -f tools/sim.mk sim-depth SIM_DEPTHS="2 3 4 5"
SIM_DEPTHS ?= 2 3 4 5

sim-depth: $(SIM_DIR)/files.f
	@for depth in $(SIM_DEPTHS); do \
	  mkdir -p build/tb/depth$$depth; \
	  { echo -DSLC_QUEUE_DEPTH=$$depth; cat $<; } > build/tb/depth$$depth/files.f; \
	  runs=port_rate; \
	  if [ $$depth = 2 ]; then runs="port_rate replay_budget budget_of_one dbe_miss_fetch dbe_twice walk_keeps_budget"; fi; \
	  for run in $$runs; do \
	    poppy sim -f build/tb/depth$$depth/files.f --cache build/tb/depth$$depth --top slc_tb --seed $(SIM_SEED) \
	      --threads $(SIM_THREADS) +test=$$run +period_ns=$(SIM_PERIOD) > build/tb/depth$$depth/$$run.log 2>&1 \
	      && echo "$$run at depth $$depth passed" \
	      || { echo "$$run at depth $$depth failed, see build/tb/depth$$depth/$$run.log"; failed=1; }; \
	    grep -E "BENCH FAIL|port rate at|replay_budget (core|DMA)|budget_of_one: budgets|dbe_miss_fetch: DMA|walk_keeps_budget core" build/tb/depth$$depth/$$run.log; \
	  done; \
	done; test -z "$$failed"
