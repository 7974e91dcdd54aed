# Hand-off package for the controller integrator, from the final database. Included after
# flow.mk and backend.mk, whose stage macro and final stage it uses.

HANDOFF_DIR          = $(FLOW_BUILD)/handoff
HANDOFF_FINAL       ?= $(FLOW_BUILD)/final
HANDOFF_ODB         ?= $(HANDOFF_FINAL)/thistle_dir.odb
HANDOFF_SPEF        ?= $(HANDOFF_FINAL)/thistle_dir.spef
HANDOFF_NETLIST     ?= $(HANDOFF_FINAL)/thistle_dir.v
HANDOFF_GDS         ?= $(HANDOFF_FINAL)/thistle_dir.gds
HANDOFF_CLOCK_CORNERS = SS FF
HANDOFF_CLOCK_REPORTS = $(HANDOFF_CLOCK_CORNERS:%=$(FLOW_BUILD)/reports/clock_report_%.txt)
HANDOFF_SDC         ?= flow/constraints/func.sdc
HANDOFF_MODES        = func shift
HANDOFF_SDC_FILES    = $(HANDOFF_MODES:%=flow/constraints/%.sdc) flow/constraints/common.sdc
HANDOFF_CORNERS      = SS TT FF
HANDOFF_OPENROAD     = openroad -exit -no_init -threads 2
HANDOFF_SESSION      = FLOW_BUILD=$(FLOW_BUILD) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC)
HANDOFF_INPUTS       = $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_CLOCK_REPORTS) \
                       flow/handoff.tcl $(HANDOFF_SDC) $(HANDOFF_SDC_FILES) flow/pin_order.txt
HANDOFF_BROKEN       = $(FLOW_BUILD)/handoff_broken

.PHONY: handoff check-handoff check-handoff-broken

# One OpenROAD session a mode at SS for its constraints, then one a corner for the timing
# models, the abstract with the slow one. The macro clock report of each corner is packed as
# it stands, failing slacks included.
handoff: final $(HANDOFF_CLOCK_CORNERS:%=clock-report-%)
	$(call flow_stage,handoff,$(HANDOFF_INPUTS),$(HANDOFF_DIR)/manifest.sha256,\
	  rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) && \
	  for mode in $(HANDOFF_MODES); do \
	    echo "handoff: $$mode" && \
	    $(HANDOFF_SESSION) HANDOFF_CORNER=SS HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff.tcl || exit 1; \
	  done && \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $$corner" && \
	    $(HANDOFF_SESSION) HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff.tcl || exit 1; \
	  done && \
	  cp $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_GDS) flow/pin_order.txt $(HANDOFF_DIR)/ && \
	  cat $(HANDOFF_CLOCK_REPORTS) > $(HANDOFF_DIR)/thistle_dir_clock.rpt && \
	  cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^manifest') > manifest.sha256.new && \
	  mv manifest.sha256.new manifest.sha256,\
	  $(HANDOFF_ODB) $(HANDOFF_SDC) $(HANDOFF_MODES) $(HANDOFF_CORNERS))
	@grep "^handoff:" $(FLOW_BUILD)/logs/handoff.log
	@ls -l $(HANDOFF_DIR) | tail -n +2

check-handoff: handoff
	$(PYTHON_EXE) checks/handoff_match.py $(HANDOFF_DIR) $(HANDOFF_ODB)

# The check must fail on a damaged copy of the package
check-handoff-broken: handoff
	rm -rf $(HANDOFF_BROKEN)
	python3 tests/cases/handoff_broken.py $(HANDOFF_DIR) $(HANDOFF_BROKEN)
	! $(PYTHON_EXE) checks/handoff_match.py $(HANDOFF_BROKEN) $(HANDOFF_ODB) > $(FLOW_BUILD)/logs/check_handoff_broken.log 2>&1
	grep "^FAIL" $(FLOW_BUILD)/logs/check_handoff_broken.log
	grep -q "^FAIL LEF pin shapes within" $(FLOW_BUILD)/logs/check_handoff_broken.log
	grep -q "^FAIL thistle_dir_FF.lib has every one" $(FLOW_BUILD)/logs/check_handoff_broken.log
	grep -q "^FAIL SDC files hold SDC commands only" $(FLOW_BUILD)/logs/check_handoff_broken.log
	grep -q "^FAIL every port, pin, clock and cell named in the SDC files" $(FLOW_BUILD)/logs/check_handoff_broken.log
