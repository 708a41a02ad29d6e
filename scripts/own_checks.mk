# Scan shift and reset simulations of the netlists, and their runs on faulty copies

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(OWN_ROOT)/tools/gate_sim.mk

DESIGN ?= bih
OWN_BUILD := $(OWN_ROOT)/build/$(DESIGN)
OWN_CHECKS_DIR := $(OWN_BUILD)/own_checks
OWN_RESULTS := $(OWN_BUILD)/flow/results
SCAN_REPORT ?= $(OWN_BUILD)/flow/reports/scan_chains.txt
RESET_SYNTH_NETLIST ?= $(OWN_BUILD)/synth/$(DESIGN).v

# Netlists under test: by default the newest that placement or routing wrote
OWN_LAYOUT_NETLIST ?= $(shell ls -t $(OWN_BUILD)/flow/eco/results/6_final.v \
    $(addprefix $(OWN_RESULTS)/,6_final.v 5_route.v 4_cts.v 3_place.v 3_3_place_gp.v) 2>/dev/null | head -1)
RESET_X_NETLISTS ?= $(RESET_SYNTH_NETLIST) $(OWN_LAYOUT_NETLIST)

.PHONY: own-checks scan-shift reset-x own-checks-fail scan-shift-fail reset-x-fail

own-checks: scan-shift reset-x

scan-shift:
	@test -n "$(OWN_LAYOUT_NETLIST)" || { echo "no placed or routed netlist"; exit 1; }
	$(OWN_ROOT)/scripts/scan_shift.py $(OWN_LAYOUT_NETLIST) --report $(SCAN_REPORT) --simulator $(GATE_SIM) \
	    --out $(OWN_CHECKS_DIR)/scan_shift/$(notdir $(basename $(OWN_LAYOUT_NETLIST)))

reset-x:
	@test -n "$(OWN_LAYOUT_NETLIST)" || { echo "no placed or routed netlist"; exit 1; }
	$(OWN_ROOT)/scripts/reset_x.py $(RESET_X_NETLISTS) --simulator $(GATE_SIM) --out $(OWN_CHECKS_DIR)/reset_x

# Faulty copies
# Each check must fail on copies of the netlists under test with one fault
# put in, and its log must name that fault.
OWN_BAD_DIR := $(OWN_CHECKS_DIR)/bad
OWN_BAD_SOURCE = $(OWN_LAYOUT_NETLIST)
OWN_BAD_CHAIN := 5
SCAN_SHIFT_BAD = $(OWN_ROOT)/scripts/scan_shift.py $(OWN_BAD_DIR)/$(1).v --report $(SCAN_REPORT) \
    --simulator $(GATE_SIM) --out $(OWN_BAD_DIR)/$(1) > $(OWN_BAD_DIR)/$(1).log 2>&1
RESET_X_BAD = $(OWN_ROOT)/scripts/reset_x.py $(OWN_BAD_DIR)/$(1).v --simulator $(GATE_SIM) \
    --out $(OWN_BAD_DIR)/reset_x > $(OWN_BAD_DIR)/$(1).log 2>&1

scan-shift-fail:
	@test -n "$(OWN_BAD_SOURCE)" || { echo "no placed or routed netlist"; exit 1; }
	$(OWN_ROOT)/scripts/own_checks_bad.py cut $(OWN_BAD_SOURCE) $(OWN_BAD_DIR)/scan_cut.v --chain $(OWN_BAD_CHAIN)
	! $(call SCAN_SHIFT_BAD,scan_cut)
	grep -E 'FAULT chain $(OWN_BAD_CHAIN): .* reaches 0 scan inputs' $(OWN_BAD_DIR)/scan_cut.log
	grep -E 'CHAIN $(OWN_BAD_CHAIN) .* mismatches [1-9]' $(OWN_BAD_DIR)/scan_cut.log

	$(OWN_ROOT)/scripts/own_checks_bad.py skip $(OWN_BAD_SOURCE) $(OWN_BAD_DIR)/scan_skip.v --chain $(OWN_BAD_CHAIN)
	! $(call SCAN_SHIFT_BAD,scan_skip)
	grep -E 'FAULT chain $(OWN_BAD_CHAIN): .* reaches 2 scan inputs' $(OWN_BAD_DIR)/scan_skip.log
	grep -E 'CHAIN $(OWN_BAD_CHAIN) .* mismatches [1-9]' $(OWN_BAD_DIR)/scan_skip.log

# The chain stays whole, so only the simulation can see this one.
	$(OWN_ROOT)/scripts/own_checks_bad.py scan-enable $(OWN_BAD_SOURCE) $(OWN_BAD_DIR)/scan_enable.v --chain $(OWN_BAD_CHAIN)
	! $(call SCAN_SHIFT_BAD,scan_enable)
	! grep FAULT $(OWN_BAD_DIR)/scan_enable.log
	grep -E 'CHAIN $(OWN_BAD_CHAIN) .* mismatches [1-9]' $(OWN_BAD_DIR)/scan_enable.log

reset-x-fail:
	@test -n "$(OWN_BAD_SOURCE)" || { echo "no placed or routed netlist"; exit 1; }
	$(OWN_ROOT)/scripts/own_checks_bad.py reset $(RESET_SYNTH_NETLIST) $(OWN_BAD_DIR)/reset_synth.v
	! $(call RESET_X_BAD,reset_synth)
	grep -E 'OUTPUT host_req_rd_ready unknown [1-9]' $(OWN_BAD_DIR)/reset_synth.log

	$(OWN_ROOT)/scripts/own_checks_bad.py reset $(OWN_BAD_SOURCE) $(OWN_BAD_DIR)/reset_placed.v
	! $(call RESET_X_BAD,reset_placed)
	grep -E 'OUTPUT host_req_rd_ready unknown [1-9]' $(OWN_BAD_DIR)/reset_placed.log

own-checks-fail: scan-shift-fail reset-x-fail
