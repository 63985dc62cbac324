# Equivalence of the flow's last netlist with the RTL: make equivalence [EQUIV_NETLIST=path]

EQUIV_DIR = build/equiv
EQUIV_THREADS = 8
EQUIV_WALL_S = 600
EQUIV_REMOVED_PORT = scan_out

EQUIV_KIT = $(PDK_ROOT)/sky130A/libs.ref
EQUIV_LIBS = $(EQUIV_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(EQUIV_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(EQUIV_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# The newest of the flow's netlists is checked, so one left from an earlier layout, older
# than the synthesized one, is passed over.
EQUIV_NETLISTS = $(BUILD)/synth.v $(BUILD)/placed.v $(BUILD)/final.v
EQUIV_NETLIST ?= $(firstword $(shell ls -t $(EQUIV_NETLISTS) 2>/dev/null))

# Two clocks need control_rule off. Glitches on clocks and resets and the crossings between
# clk and ring_clk are then not checked here, and sign-off's crossings check covers them.
# An x of the RTL may take any value, because the ports' 12-entry queues are read past
# their end (the reference's findings list them).
# Synthesis keeps every register, so the search looks only for registers that moved. A full
# search spent its whole budget on a netlist with one wrong gate; this one stops within a
# minute and names the gate.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 2
hints: ['in/stages']
search: moved
budget_wall_s: $(EQUIV_WALL_S)
threads: $(EQUIV_THREADS)
log_file: eqcheck.log
report_json: report.json
endef
export EQUIV_JOB

EQUIV_COMMA := ,
EQUIV_SPACE := $(subst x, ,x)
EQUIV_LIB_LIST = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,'%',$(strip $(EQUIV_LIBS))))

.PHONY: equivalence

# hints: the inner stages of the synthesis script, run once more
$(EQUIV_DIR)/in/stages/hints.lec: $(BUILD)/rtl_files.txt $(RTL_FILES) tools/synth.tcl tools/synth_stages.tcl $(CONSTRAINTS)
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth
	rm -rf $(EQUIV_DIR)/in/stages
	gatesyn tools/synth_stages.tcl $(TOP) $(BUILD)/rtl_files.txt constraints/func_fast.sdc $(EQUIV_DIR)/synth/synth.v \
	  $(EQUIV_DIR)/synth/reports $(EQUIV_THREADS) $(EQUIV_DIR)/in/stages > $(EQUIV_DIR)/synth/synth.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1)

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real folder behind build/ with its inputs in in/. Exit 2 (no answer) fails too.
equivalence: $(EQUIV_DIR)/in/stages/hints.lec
	@test -n "$(EQUIV_NETLIST)" || { echo "equivalence: no netlist of the flow among $(EQUIV_NETLISTS)"; exit 1; }
	@test -f "$(EQUIV_NETLIST)" || { echo "equivalence: $(EQUIV_NETLIST) does not exist"; exit 1; }
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL of $(DESIGN_JSON)"
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_REMOVED_PORT) \
	  --findings $(EQUIV_DIR)/in/ref.findings --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/in/ref.v \
	  $$(cat $(BUILD)/rtl_files.txt) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)

# netlist without the scan outputs, which the RTL ties to 0
	sed -e '1,/);/s/\b$(EQUIV_REMOVED_PORT), *//' \
	  -e 's/^\( *\)output \(\[[0-9:]*\] \)\{0,1\}$(EQUIV_REMOVED_PORT);/\1wire \2$(EQUIV_REMOVED_PORT);/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	@! grep -q '^ *output .*\b$(EQUIV_REMOVED_PORT)\b' $(EQUIV_DIR)/in/netlist.v \
	  || { echo "equivalence: $(EQUIV_REMOVED_PORT) is still an output of the netlist copy"; exit 1; }

# job and check
	@printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	@run=$$(cd $(EQUIV_DIR) && pwd -P) && cd $$run && rm -f report.json eqcheck.log \
	  && start=$$(date +%s) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' $$run/eqcheck.out || tail -20 $$run/eqcheck.out; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIV_DIR)"; exit $$status
