# Barbacena-SLC build. Stages are redone when the content of their inputs changes.

include tools/tools.mk

TOP := slc
BUILD := build/slc
DESIGN_JSON ?= design.json
THREADS := 4
PICTURE := openroad -no_init -exit
DENSITY_MAPS := openroad -gui -no_init
export BUILD_DIR := $(BUILD)

SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS := $(foreach macro,$(MACROS),$(BUILD)/lib/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(BUILD)/lef/$(macro).lef)
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/open.tcl tools/router_hooks.tcl $(CONSTRAINTS)

.PHONY: synth floorplan place cts route fix finish picture counts check-floorplan check-route flow-ci clean-slc FORCE \
	ci test model check-reset-x check-scan signoff
.DELETE_ON_ERROR:
FORCE:

# A stamp holds the hash of a step's inputs and is rewritten only when that hash changes,
# so a step runs again on new content and not on new dates.
# The new hash goes to a file of the shell's own, since two makes may check a stamp at once.
define stamp
	@mkdir -p $(dir $@); new=$@.$$$$; sha256sum $(filter-out FORCE,$^) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
RTL_FILES = $(shell test -f $(DESIGN_JSON) && python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

$(BUILD)/rtl_files.txt: FORCE
	@mkdir -p $(BUILD)
	@new=$@.$$$$; python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['files']))" > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(BUILD)/synth.stamp: FORCE $(BUILD)/rtl_files.txt tools/synth.tcl $(CONSTRAINTS) $(RTL_FILES)
	$(stamp)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(SYNTHESIS) $(TOP) $(BUILD)/rtl_files.txt constraints/func_fast.sdc $@ $(BUILD)/reports/synth $(THREADS) > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)
	python3 flow/unit_cells.py $(BUILD)/reports/synth/cells.txt $@ > $(BUILD)/reports/synth/units.txt
	@cat $(BUILD)/reports/synth/units.txt

synth: $(BUILD)/synth.v

# SRAM views for the layout, without the 0.04 ns slew limit on address and mask pins
$(BUILD)/lib/%.lib: $(SRAM_LIB)/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstracts for the layout, with an antenna gate area on every input pin, which the
# kit's LEF leaves out; without it the router cannot protect the nets into the macros.
$(BUILD)/lef/%.lef: $(SRAM_LEF)/%.lef
	@mkdir -p $(dir $@)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

# layout stages: each reads the database of the one before
STAGE_floorplan := $(BUILD)/synth.v $(MACRO_LIBS) $(MACRO_LEFS)
STAGE_scan_swap := $(BUILD)/floorplan.odb
STAGE_pdn := $(BUILD)/scan_swap.odb
STAGE_pins := $(BUILD)/pdn.odb
STAGE_global_place := $(BUILD)/pins.odb
STAGE_spares := $(BUILD)/global_place.odb
STAGE_scan_stitch := $(BUILD)/spares.odb
STAGE_detail_place := $(BUILD)/scan_stitch.odb
STAGE_cts := $(BUILD)/detail_place.odb
STAGE_repair := $(BUILD)/cts.odb
STAGE_global_route := $(BUILD)/repair.odb
STAGE_detail_route := $(BUILD)/global_route.odb
STAGE_fix := $(BUILD)/detail_route.odb flow/routed_edit.tcl flow/antenna_check.tcl flow/antenna_report.tcl
STAGE_trim := $(BUILD)/fix.odb flow/slew_edit.tcl flow/routed_edit.tcl flow/antenna_check.tcl flow/antenna_report.tcl
STAGE_fill := $(BUILD)/close_3.odb
STAGE_final := $(BUILD)/fill.odb

define layout_stage
$(BUILD)/$(1).stamp: FORCE flow/$(1).tcl $(FLOW_COMMON) $(STAGE_$(1))
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@mkdir -p $(BUILD)/logs
	$(ROUTER) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || (tail -20 $(BUILD)/logs/$(1).log; exit 1)
endef
LAYOUT_STAGES := floorplan scan_swap pdn pins global_place spares scan_stitch detail_place cts repair global_route \
  detail_route fix trim fill final
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# Closing stage in three rounds on the routed database (flow/close.tcl). Each round repairs on the
# parasitics that sign-off extracts from the layout before it, by its slack and electrical checks
# on a view folder that holds that layout's DEF. Failed items are to be expected there, since
# the round repairs them; a probe that ends in an error, gives no verdict or leaves no
# parasitics stops the build. Its file lists the parasitics by content. A round whose probe
# passes keeps the layout as it is, since a repair towards the margins would only move wires
# that sign-off has passed.
export CLOSE_PROBES := build/signoff
CLOSE_INPUT_1 := trim
CLOSE_INPUT_2 := close_1
CLOSE_INPUT_3 := close_2
# A round whose input is byte for byte the layout that the round before probed takes that
# probe's results, since the checks would only repeat them.
CLOSE_PREVIOUS_2 := 1
CLOSE_PREVIOUS_3 := 2
define close_round
$(BUILD)/close_probe_$(1).txt: $(BUILD)/$(CLOSE_INPUT_$(1)).odb
	@mkdir -p $(BUILD)/close_view_$(1) $(BUILD)/logs
	ln -sfn ../$(CLOSE_INPUT_$(1)).def $(BUILD)/close_view_$(1)/final.def
	ln -sfn ../synth.v $(BUILD)/close_view_$(1)/synth.v
	ln -sfn ../lef $(BUILD)/close_view_$(1)/lef
	if [ -n "$(CLOSE_PREVIOUS_$(1))" ] && cmp -s $(BUILD)/close_view_$(1)/final.def $(BUILD)/close_view_$(CLOSE_PREVIOUS_$(1))/final.def \
	  && test -d $(CLOSE_PROBES)/close_probe_$(CLOSE_PREVIOUS_$(1))/parasitics; then \
	  rm -rf $(CLOSE_PROBES)/close_probe_$(1); cp -r $(CLOSE_PROBES)/close_probe_$(CLOSE_PREVIOUS_$(1)) $(CLOSE_PROBES)/close_probe_$(1); \
	  cp $(BUILD)/logs/close_probe_$(CLOSE_PREVIOUS_$(1)).log $(BUILD)/logs/close_probe_$(1).log; \
	else \
	  signoff run signoff/slc_fast.toml -D layout=$(BUILD)/close_view_$(1) --only slack,electrical -j $(THREADS) \
	    --out $(CLOSE_PROBES)/close_probe_$(1) > $(BUILD)/logs/close_probe_$(1).log 2>&1; \
	  test $$$$? -le 1 || (tail -20 $(BUILD)/logs/close_probe_$(1).log; exit 1); \
	fi
	grep -E '^SIGNOFF (PARTIAL|FAIL)' $(BUILD)/logs/close_probe_$(1).log
	! grep -E '^ERROR' $(BUILD)/logs/close_probe_$(1).log
	sha256sum $(CLOSE_PROBES)/close_probe_$(1)/parasitics/*.spef > $$@.new
	mv $$@.new $$@

$(BUILD)/close_$(1).stamp: FORCE flow/close.tcl $(FLOW_COMMON) $(BUILD)/$(CLOSE_INPUT_$(1)).odb $(BUILD)/close_probe_$(1).txt \
  tools/router_close.tcl flow/routed_edit.tcl flow/slew_edit.tcl flow/antenna_check.tcl flow/antenna_report.tcl
	$$(stamp)

$(BUILD)/close_$(1).odb: $(BUILD)/close_$(1).stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	if grep -q '^SIGNOFF PARTIAL' $(BUILD)/logs/close_probe_$(1).log; then \
	  echo "probe_passed 1" > $(BUILD)/reports/close_$(1).txt; \
	  cp $(BUILD)/$(CLOSE_INPUT_$(1)).odb $$@; cp $(BUILD)/$(CLOSE_INPUT_$(1)).def $(BUILD)/close_$(1).def; \
	else \
	  CLOSE_ROUND=$(1) $(ROUTER) flow/close.tcl > $(BUILD)/logs/close_$(1).log 2>&1 || (tail -20 $(BUILD)/logs/close_$(1).log; exit 1); \
	fi
endef
$(foreach round,1 2 3,$(eval $(call close_round,$(round))))

floorplan: $(BUILD)/pins.odb
place: $(BUILD)/detail_place.odb
cts: $(BUILD)/repair.odb
route: $(BUILD)/detail_route.odb
finish: $(BUILD)/final.gds

# The fix stage on the routed database puts a buffer at every port that meets logic, repairs
# slew, load and setup on extracted routes and adds diodes where OpenROAD's antenna check finds
# a miss, then routes what it changed (runs 20 and 22).
fix: $(BUILD)/fix.odb

$(BUILD)/final.gds: $(BUILD)/final.odb flow/def2gds.py
	klayout -zz -r flow/def2gds.py -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(MACRO_LEFS))" \
	  -rd gds="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(MACROS),$(SRAM_GDS)/$(macro).gds)" \
	  -rd def_file=$(BUILD)/final.def -rd out=$@ > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)

# pictures of the placed layout, the density maps and the trial route's congestion
picture: $(BUILD)/detail_place.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/maps
	QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || (tail -20 $(BUILD)/logs/picture.log; exit 1)
	python3 flow/shrink_png.py $(BUILD)/pictures/placed.png $(BUILD)/pictures/placed_small.png 5
	QT_QPA_PLATFORM=offscreen $(DENSITY_MAPS) flow/density_maps.tcl > $(BUILD)/logs/density_maps.log 2>&1 || (tail -20 $(BUILD)/logs/density_maps.log; exit 1)
	$(ROUTER) flow/congestion.tcl > $(BUILD)/logs/congestion.log 2>&1 || (tail -20 $(BUILD)/logs/congestion.log; exit 1)
	python3 flow/density_maps.py $(BUILD)/maps > $(BUILD)/maps/regions.txt
	@cat $(BUILD)/maps/regions.txt

# Wire counts before placement: the wires between units, macro edges and port sides of the
# netlist, and the load that they put on each channel of the floorplan (run 31)
counts: $(BUILD)/reports/channels.txt

$(BUILD)/reports/wire_counts.json: $(BUILD)/synth.v flow/wire_counts.py
	@mkdir -p $(dir $@)
	python3 flow/wire_counts.py $< $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  $(foreach macro,$(MACROS),$(SRAM_LEF)/$(macro).lef) > $@

$(BUILD)/reports/channels.txt: $(BUILD)/reports/wire_counts.json $(BUILD)/floorplan.odb flow/channel_demand.py
	python3 flow/channel_demand.py $< $(BUILD)/reports/floorplan.json $(foreach macro,$(MACROS),$(SRAM_LEF)/$(macro).lef) > $@
	@cat $@

# the placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/detail_place.odb
	$(ROUTER) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |^check_floorplan' $(BUILD)/logs/check_floorplan.log; exit $$status

# the routed design against the routing targets
check-route: $(BUILD)/final.odb
	$(ROUTER) scripts/check_route.tcl > $(BUILD)/logs/check_route.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |^check_route' $(BUILD)/logs/check_route.log; exit $$status

# The flow as far as it goes: placement, the floorplan check and the early sign-off checks
# of both modes at both grades on the placed DEF, then routing to the final database and its
# targets, whose slack gate is the flow's own grade, clk at 9.5 ns.
flow-ci: place
	$(MAKE) check-floorplan
	signoff run signoff/slc_fast.toml --early $(BUILD)/placed.def --out build/signoff/early_fast
	signoff run signoff/slc.toml --early $(BUILD)/placed.def --out build/signoff/early
	$(MAKE) finish
	$(MAKE) check-route

clean-slc:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.stamp $(BUILD)/*.def

# the project's own checks beside sign-off
check-reset-x:
	python3 scripts/check_reset_x.py

# scan shift through every stitched chain of the final netlist
check-scan: $(BUILD)/final.odb
	python3 scripts/check_scan_shift.py --netlist $(BUILD)/final.v --chains $(BUILD)/reports/scan_chains.json

# The whole sign-off from a clean checkout: the layout to GDS, the sign-off command for each
# revision, the project's own checks that it does not make, and the hand-off views of both
# (scripts/signoff_all.sh, with a log of each step in build/release).
signoff:
	bash scripts/signoff_all.sh

# protocol models, run outside CI
model:
	bash model/run.sh

# every check of a landing (the README's test command)
ci test:
	bash scripts/ci.sh

include tools/equiv.mk

# the project's own sign-off scripts and hand-off views, and revision B
-include eco/eco.mk
-include scripts/checks.mk
