# Revision B: the RTL and bench patches on copies, synthesis of the patched RTL, and the ECO on
# the frozen revision A layout

ECO := build/slc_eco
ECO_DESIGN_JSON := eco/design.json

.PHONY: eco eco-sources eco-synth equivalence-eco check-scan-eco check-route-eco eco-spares-cut check-reset-x-eco \
	check-idle-power-eco

# patched copies of the RTL and the testbench
$(ECO)/rtl.stamp: eco/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -d $(ECO) -p0 --quiet --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO)/tb.stamp: eco/tb.patch $(wildcard tb/*.sv)
	rm -rf $(ECO)/tb
	mkdir -p $(ECO)
	cp -r tb $(ECO)/tb
	patch -d $(ECO) -p0 --quiet --no-backup-if-mismatch < eco/tb.patch
	touch $@

eco-sources: $(ECO)/rtl.stamp $(ECO)/tb.stamp

# synthesis of the patched RTL, which equivalence and sign-off compare the ECO's netlist with
$(ECO)/synth_files.txt: $(ECO_DESIGN_JSON)
	@mkdir -p $(ECO)
	python3 -c "import json; print('\n'.join(json.load(open('$<'))['files']))" > $@

$(ECO)/synth.v: $(ECO)/rtl.stamp $(ECO)/synth_files.txt tools/synth.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(SYNTHESIS) $(TOP) $(ECO)/synth_files.txt constraints/func_fast.sdc $@ $(ECO)/reports/synth $(THREADS) > $(ECO)/logs/synth.log 2>&1 || (tail -20 $(ECO)/logs/synth.log; exit 1)

eco-synth: $(ECO)/synth.v

# The comparator is synthesized alone, to a budget of its own, onto the types of revision A's
# spare gates and buffers, which the spare stage's report lists.
SPARE_REPORT := $(BUILD)/reports/spares.txt
spare_logic_types = $(filter-out sdfrtp_% dlygate% diode_%,$(shell sed -n 's/^by type: //p' $(SPARE_REPORT) | tr ',' '\n' | sed 's/=.*//'))

$(ECO)/compare.v: $(ECO)/rtl.stamp eco/urgent_compare.sdc tools/synth.tcl $(SPARE_REPORT)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@test -n "$(spare_logic_types)" || { echo "eco: no spare types in $(SPARE_REPORT)"; exit 1; }
	echo $(ECO)/rtl/slc_urgent_compare.sv > $(ECO)/compare_files.txt
	SYNTH_ONLY_CELLS="$(addprefix sky130_fd_sc_hd__,$(spare_logic_types))" \
	  $(SYNTHESIS) slc_urgent_compare $(ECO)/compare_files.txt eco/urgent_compare.sdc $@ $(ECO)/reports/compare 1 > $(ECO)/logs/compare.log 2>&1 || (tail -20 $(ECO)/logs/compare.log; exit 1)

$(ECO)/cone.txt: $(ECO)/compare.v flow/eco_cone.py
	python3 flow/eco_cone.py $< urgent > $@

# The comparator's gates are mapped onto free spares and connected, the changed nets are routed
# in a scratch session with every other wire held, their wiring is spliced into the DEF, and up
# to two repair rounds buffer the nets of the change that come out near the slew limit.
ECO_SCRIPTS := flow/eco.tcl flow/eco_spares.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_splice.py \
  flow/eco_final.tcl flow/eco_rounds.sh flow/routed_edit.tcl flow/slew_edit.tcl flow/antenna_report.tcl

$(ECO)/final.odb: $(BUILD)/final.odb $(ECO)/cone.txt $(ECO_SCRIPTS) $(FLOW_COMMON)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	rm -rf $(ECO)/lef $(ECO)/lib
	cp -r $(BUILD)/lef $(BUILD)/lib $(ECO)/
	ROUTER="$(ROUTER)" ECO_DIR=$(ECO) bash flow/eco_rounds.sh

$(ECO)/final.gds: $(ECO)/final.odb flow/def2gds.py
	klayout -zz -r flow/def2gds.py -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(MACRO_LEFS))" \
	  -rd gds="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(MACROS),$(SRAM_GDS)/$(macro).gds)" \
	  -rd def_file=$(ECO)/final.def -rd out=$@ > $(ECO)/logs/gds.log 2>&1 || (tail -20 $(ECO)/logs/gds.log; exit 1)

eco: eco-sources $(ECO)/synth.v $(ECO)/final.gds

# the ECO's netlist against the patched RTL
equivalence-eco: $(ECO)/final.odb
	$(MAKE) equivalence DESIGN_JSON=$(ECO_DESIGN_JSON) BUILD=$(ECO) EQUIV_DIR=build/equiv_eco EQUIV_NETLIST=$(ECO)/final.v

# the ECO adds no flop, so the chains are those of revision A
check-scan-eco: $(ECO)/final.odb
	python3 scripts/check_scan_shift.py --netlist $(ECO)/final.v --chains $(BUILD)/reports/scan_chains.json

# four-state reset check of the patched RTL
check-reset-x-eco: eco-sources
	python3 scripts/check_reset_x.py --design $(ECO_DESIGN_JSON) --out build/checks/reset_x_eco

# Idle power of revision B's own netlist under its own bench. The comparator's inputs move in
# every cycle of an idle window, so revision A's figure does not stand for it.
check-idle-power-eco: $(ECO)/final.odb
	@mkdir -p $(ECO)/logs $(ECO)/reports
	python3 scripts/power_activity.py --netlist $(ECO)/final.v --design $(ECO_DESIGN_JSON) \
	  --limits signoff/slc_eco.limits.toml --out $(ECO)/power
	BUILD_DIR=$(ECO) SLC_ACTIVITY_DIR=$(ECO)/power SLC_POWER_REPORT=$(ECO)/reports/idle_power.txt \
	  $(ROUTER) scripts/check_idle_power.tcl > $(ECO)/logs/check_idle_power.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^check_idle_power' $(ECO)/logs/check_idle_power.log || { tail -5 $(ECO)/logs/check_idle_power.log; status=1; }; \
	  exit $$status

# Sign-off's slack and electrical probe of revision B's layout, whose extraction the route check
# times on, as revision A's final stage times on its last probe: the router's own extraction
# reads setup about 0.1 ns low (run 44).
$(ECO)/probe.txt: $(ECO)/final.odb
	@mkdir -p $(ECO)/logs
	signoff run signoff/slc_fast_eco.toml -D layout=$(ECO) --only slack,electrical -j $(THREADS) \
	  --out $(CLOSE_PROBES)/eco_probe > $(ECO)/logs/eco_probe.log 2>&1; test $$? -le 1 || (tail -20 $(ECO)/logs/eco_probe.log; exit 1)
	grep -E '^SIGNOFF (PARTIAL|FAIL)' $(ECO)/logs/eco_probe.log
	sha256sum $(CLOSE_PROBES)/eco_probe/parasitics/*.spef > $@

# the routed change against the routing targets of revision A
check-route-eco: $(ECO)/probe.txt
	BUILD_DIR=$(ECO) SLC_ROUTE_PARASITICS=$(CLOSE_PROBES)/eco_probe/parasitics $(ROUTER) scripts/check_route.tcl \
	  > $(ECO)/logs/check_route.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |^check_route' $(ECO)/logs/check_route.log; exit $$status

# The ECO on a copy of revision A's routed database with every second spare of each type taken
# out (tests/cases/eco_spares_cut.tcl) must stop with its message for want of spares.
CUT := build/tests/eco_spares_cut
eco-spares-cut: $(BUILD)/final.odb $(ECO)/final.odb
	@mkdir -p $(CUT)/reports $(CUT)/logs
	cp $(ECO)/cone.txt $(CUT)/
	BUILD_DIR=$(BUILD) $(ROUTER) tests/cases/eco_spares_cut.tcl > $(CUT)/logs/cut.log 2>&1 || (tail -20 $(CUT)/logs/cut.log; exit 1)
	if ECO_DIR=$(CUT) ECO_START=$(CUT)/start.odb $(ROUTER) flow/eco.tcl > $(CUT)/logs/eco.log 2>&1; then \
	  echo "eco-spares-cut: the ECO ran on halved spares; it should have stopped"; exit 1; fi
	grep -E 'eco: no spare cluster within .* holds the comparator' $(CUT)/logs/eco.log
