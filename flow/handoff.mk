# Hand-off package for the controller integrator and the known-risk figures, from the final
# database. Included after flow.mk, backend.mk and checks/layout.mk, whose stage macro, final
# stage and clock report targets they use. handoff-package writes the package of the database in
# FLOW_BUILD; make handoff writes the release's, from ECO 1's database (flow/eco1.mk).

HANDOFF_DIR          = $(FLOW_BUILD)/handoff
HANDOFF_FINAL       ?= $(FLOW_BUILD)/final
HANDOFF_ODB         ?= $(HANDOFF_FINAL)/thistle_dir.odb
HANDOFF_SPEF        ?= $(HANDOFF_FINAL)/thistle_dir.spef
HANDOFF_NETLIST     ?= $(HANDOFF_FINAL)/thistle_dir.v
HANDOFF_GDS         ?= $(HANDOFF_FINAL)/thistle_dir.gds
HANDOFF_SIGNOFF     ?= build/signoff/thistle_dir
HANDOFF_CLOCK_CORNERS = SS FF
HANDOFF_CLOCK_REPORTS = $(HANDOFF_CLOCK_CORNERS:%=$(FLOW_BUILD)/reports/clock_report_%.txt)
HANDOFF_MODES        = func shift
HANDOFF_SDC_FILES    = $(HANDOFF_MODES:%=flow/constraints/%.sdc) flow/constraints/common.sdc
HANDOFF_CORNERS      = SS TT FF
HANDOFF_OPENROAD     = openroad -exit -no_init -threads 2
HANDOFF_SESSION      = FLOW_BUILD=$(FLOW_BUILD) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
                       HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
HANDOFF_INPUTS       = $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_CLOCK_REPORTS) \
                       flow/handoff.tcl $(HANDOFF_SDC_FILES) flow/pin_order.txt \
                       $(wildcard $(HANDOFF_SIGNOFF)/report.json)
HANDOFF_BROKEN       = $(FLOW_BUILD)/handoff_broken
HANDOFF_MANIFEST     = $(HANDOFF_DIR)/manifest.sha256

.PHONY: handoff-package check-handoff check-handoff-broken risks

# One OpenROAD session for each step: the constraints of each mode at SS, a timing model for
# each mode and corner, the abstract with the supply netlist, and the power summary. The
# macro clock report of each corner is packed as it stands, failing slacks included.
handoff-package: $(CHECK_STAGE) $(HANDOFF_CLOCK_CORNERS:%=clock-report-%)
	$(call flow_stage,handoff,$(HANDOFF_INPUTS),$(HANDOFF_MANIFEST),\
	  rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) && \
	  for mode in $(HANDOFF_MODES); do \
	    echo "handoff: $$mode constraints" && \
	    $(HANDOFF_SESSION) HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=SS \
	      $(HANDOFF_OPENROAD) flow/handoff.tcl || exit 1; \
	    for corner in $(HANDOFF_CORNERS); do \
	      echo "handoff: $$mode $$corner view" && \
	      $(HANDOFF_SESSION) HANDOFF_STEP=view HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $(HANDOFF_OPENROAD) flow/handoff.tcl || exit 1; \
	    done; \
	  done && \
	  $(HANDOFF_SESSION) HANDOFF_STEP=abstract $(HANDOFF_OPENROAD) flow/handoff.tcl && \
	  $(HANDOFF_SESSION) HANDOFF_STEP=power $(HANDOFF_OPENROAD) flow/handoff.tcl && \
	  cp $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_GDS) flow/pin_order.txt $(HANDOFF_DIR)/ && \
	  cat $(HANDOFF_CLOCK_REPORTS) > $(HANDOFF_DIR)/thistle_dir_clock.rpt && \
	  ( echo "# thistle_dir hand-off package from $(HANDOFF_ODB)" && \
	    echo "# database sha256 $$(sha256sum $(HANDOFF_ODB) | cut -d' ' -f1)" && \
	    echo "# thistle_dir.spef is the only extraction (the one corner of the kit's OpenRCX rules) and serves SS TT and FF" && \
	    echo "# thistle_dir_power.txt $$(grep -m1 '^source' $(HANDOFF_DIR)/thistle_dir_power.txt)" && \
	    cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^manifest') ) > $(HANDOFF_MANIFEST).new && \
	  mv $(HANDOFF_MANIFEST).new $(HANDOFF_MANIFEST),\
	  $(HANDOFF_ODB) $(HANDOFF_MODES) $(HANDOFF_CORNERS) $(HANDOFF_SIGNOFF))
	@grep "^handoff:" $(FLOW_BUILD)/logs/handoff.log
	@ls -l $(HANDOFF_DIR) | tail -n +2

check-handoff: handoff-package
	$(PYTHON_EXE) checks/handoff_match.py $(HANDOFF_DIR) $(HANDOFF_ODB)

# The check must fail on a damaged copy of the package, once for each kind of fault
check-handoff-broken: handoff-package
	rm -rf $(HANDOFF_BROKEN)
	$(PYTHON_EXE) tests/cases/handoff_broken.py $(HANDOFF_DIR) $(HANDOFF_BROKEN)
	! $(PYTHON_EXE) checks/handoff_match.py $(HANDOFF_BROKEN) $(HANDOFF_ODB) > $(FLOW_BUILD)/logs/check_handoff_broken.log 2>&1
	grep "^FAIL" $(FLOW_BUILD)/logs/check_handoff_broken.log
	for fault in "manifest names the database" "LEF pin shapes within" "supply pin VDD is the database's" \
	             "LEF obstructions cover the outline" "LEF obstructions above M7" "thistle_dir_func_FF.lib has every one" \
	             "thistle_dir.v has the database's" "thistle_dir_pg.v ties VDD and VSS" "SPEF nets are the database's" \
	             "SDC files hold SDC commands only" "every port, pin, clock and cell named in the SDC files" \
	             "power summary is of the database"; do \
	  grep -q "^FAIL $$fault" $(FLOW_BUILD)/logs/check_handoff_broken.log || { echo "not seen: FAIL $$fault"; exit 1; }; \
	done

# Known-risk figures: the pool vector path and the way select at SS and FF, one session a
# corner, then the macro clock report of both corners
RISKS_CORNERS = SS FF
RISKS_REPORT  = $(FLOW_BUILD)/reports/risks.txt

risks: $(CHECK_STAGE) $(RISKS_CORNERS:%=clock-report-%)
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@for corner in $(RISKS_CORNERS); do \
	  CHECK_ODB=$(HANDOFF_ODB) CHECK_SPEF=$(HANDOFF_SPEF) CHECK_CORNER=$$corner \
	    RISKS_REPORT=$(FLOW_BUILD)/reports/risks_$$corner.txt \
	    $(HANDOFF_OPENROAD) flow/risks.tcl > $(FLOW_BUILD)/logs/risks_$$corner.log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/logs/risks_$$corner.log; exit 1; }; \
	done
	@{ echo "thistle_dir known-risk figures, written by make risks"; echo; \
	   cat $(RISKS_CORNERS:%=$(FLOW_BUILD)/reports/risks_%.txt); \
	   echo "3. Macro clock pins"; echo; \
	   cat $(RISKS_CORNERS:%=$(FLOW_BUILD)/reports/clock_report_%.txt); } > $(RISKS_REPORT)
	@echo "risks: $(RISKS_REPORT)"
