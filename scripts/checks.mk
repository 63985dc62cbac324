# The project's own checks beside sign-off, and the hand-off views

.PHONY: check-idle-power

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

