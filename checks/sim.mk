# Gate simulations of a netlist in Icarus: scan shift through every chain, and four-state
# outputs after reset. Each check has a target that must fail on a damaged copy.

FLOW_BUILD  ?= build/flow
PYTHON_EXE  ?= python3
SIM_NETLIST ?= $(FLOW_BUILD)/final/thistle_dir.v
SIM_BUILD   ?= build/simchk

.PHONY: check-scan check-scan-broken check-four-state check-four-state-broken

check-scan:
	$(PYTHON_EXE) checks/scan_shift.py $(SIM_NETLIST) --work $(SIM_BUILD)/scan

# A chain cut at an SI pin fails the trace, and a flop with SE tied low fails the shift
check-scan-broken:
	@mkdir -p $(SIM_BUILD)/scan_cut $(SIM_BUILD)/scan_enable
	$(PYTHON_EXE) tests/cases/scan_cut_chain.py $(SIM_NETLIST) $(SIM_BUILD)/scan_cut/cut.v
	! $(PYTHON_EXE) checks/scan_shift.py $(SIM_BUILD)/scan_cut/cut.v --work $(SIM_BUILD)/scan_cut > $(SIM_BUILD)/scan_cut/check.log 2>&1
	grep "^FAIL chain 3 reaches the constant" $(SIM_BUILD)/scan_cut/check.log
	$(PYTHON_EXE) tests/cases/scan_stuck_enable.py $(SIM_NETLIST) $(SIM_BUILD)/scan_enable/stuck.v
	! $(PYTHON_EXE) checks/scan_shift.py $(SIM_BUILD)/scan_enable/stuck.v --work $(SIM_BUILD)/scan_enable > $(SIM_BUILD)/scan_enable/check.log 2>&1
	grep "^FAIL chain 9: " $(SIM_BUILD)/scan_enable/check.log
	test $$(grep -c "as shifted in$$" $(SIM_BUILD)/scan_enable/check.log) -eq 15

check-four-state:
	$(PYTHON_EXE) checks/four_state.py $(SIM_NETLIST) --work $(SIM_BUILD)/four_state

check-four-state-broken:
	@mkdir -p $(SIM_BUILD)/four_state_no_reset
	$(PYTHON_EXE) tests/cases/four_state_no_reset.py $(SIM_NETLIST) $(SIM_BUILD)/four_state_no_reset/no_reset.v
	! $(PYTHON_EXE) checks/four_state.py $(SIM_BUILD)/four_state_no_reset/no_reset.v --work $(SIM_BUILD)/four_state_no_reset > $(SIM_BUILD)/four_state_no_reset/check.log 2>&1
	grep "^FAIL req_ready is" $(SIM_BUILD)/four_state_no_reset/check.log
