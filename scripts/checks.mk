# The project's own checks beside sign-off, and the hand-off views

.PHONY: check-idle-power check-clock-tree handoff handoff-slc handoff-slc_eco check-handoff

# idle standard-cell power against the workload, from gate-level activity of the final netlist
POWER_NETLIST ?= $(BUILD)/final.v
POWER_DIR ?= $(BUILD)/power
POWER_REPORT ?= $(BUILD)/reports/idle_power.txt

check-idle-power: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	python3 scripts/power_activity.py --netlist $(POWER_NETLIST) --out $(POWER_DIR)
	SLC_ACTIVITY_DIR=$(POWER_DIR) SLC_POWER_REPORT=$(POWER_REPORT) $(ROUTER) scripts/check_idle_power.tcl \
	  > $(BUILD)/logs/check_idle_power.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^check_idle_power' $(BUILD)/logs/check_idle_power.log || { tail -5 $(BUILD)/logs/check_idle_power.log; status=1; }; \
	  exit $$status

# insertion delay and skew of every clock at the slow and the fast corner, one session a corner
CLOCK_DATABASE ?= $(BUILD)/final.odb
CLOCK_REPORTS ?= $(BUILD)/reports

check-clock-tree: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs $(CLOCK_REPORTS)
	@status=0; for corner in slow fast; do \
	  report=$(CLOCK_REPORTS)/clock_tree_$$corner.txt; log=$(BUILD)/logs/check_clock_tree_$$corner.log; \
	  SLC_CORNER=$$corner SLC_DATABASE=$(CLOCK_DATABASE) SLC_CLOCK_REPORT=$$report \
	    $(ROUTER) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|OPEN) |^check_clock_tree' $$log || tail -5 $$log; \
	  test -s $$report || { echo "FAIL no clock tree report at $$corner ($$report)"; status=1; }; \
	done; exit $$status

# Hand-off views of each revision's final database: GDS, abstract, netlist, constraints of
# each mode at each grade (func at 100 MHz, func_fast at 105 MHz, shift for both), and timing
# models and parasitics at the slow and the fast corner, one session a corner. The models are
# written from the 100 MHz functional mode; their arcs do not depend on the period. The
# sessions of one step run side by side.
define handoff_level
handoff-$(1): $(2)/final.gds
	@mkdir -p $(2)/handoff/work $(2)/logs
	rm -f $(2)/handoff/$(TOP).* $(2)/handoff/$(TOP)_*
	cp $(2)/final.gds $(2)/handoff/$(TOP).gds
	@status=0; \
	  BUILD_DIR=$(2) $(ROUTER) scripts/handoff_views.tcl > $(2)/logs/handoff_views.log 2>&1 & views=$$$$!; \
	  for mode in func func_fast shift; do \
	    BUILD_DIR=$(2) SLC_MODE=$$$$mode $(ROUTER) scripts/handoff_sdc.tcl > $(2)/logs/handoff_$$$$mode.log 2>&1 & eval sdc_$$$$mode=$$$$!; \
	  done; \
	  for job in $$$$views $$$$sdc_func $$$$sdc_func_fast $$$$sdc_shift; do wait $$$$job || status=1; done; \
	  test $$$$status = 0 || { tail -5 $(2)/logs/handoff_views.log $(2)/logs/handoff_func.log $(2)/logs/handoff_func_fast.log $(2)/logs/handoff_shift.log; exit 1; }; \
	  for corner in slow fast; do \
	    BUILD_DIR=$(2) SLC_CORNER=$$$$corner $(ROUTER) scripts/handoff_corner.tcl > $(2)/logs/handoff_$$$$corner.log 2>&1 & eval corner_$$$$corner=$$$$!; \
	  done; \
	  for job in $$$$corner_slow $$$$corner_fast; do wait $$$$job || status=1; done; \
	  test $$$$status = 0 || { tail -5 $(2)/logs/handoff_slow.log $(2)/logs/handoff_fast.log; exit 1; }
	python3 scripts/check_handoff.py $(2)/handoff --top $(TOP)
endef
$(eval $(call handoff_level,slc,$(BUILD)))
$(eval $(call handoff_level,slc_eco,$(ECO)))

handoff: handoff-slc handoff-slc_eco

check-handoff:
	python3 scripts/check_handoff.py $(BUILD)/handoff --top $(TOP)
	python3 scripts/check_handoff.py $(ECO)/handoff --top $(TOP)
