# Own checks of the final database: clock tree, macro clock report, area, Vt, utilization,
# pins, and each check on a damaged copy. Included beside backend.mk.

# The stage that writes the checked database. ECO 1's checks clear it, since they run in a make
# of their own that depends on the ECO instead.
CHECK_STAGE     ?= final
CHECK_ODB       ?= $(FLOW_BUILD)/final/thistle_dir.odb
CHECK_SPEF      ?= $(FLOW_BUILD)/final/thistle_dir.spef
CHECK_FLOORPLAN ?= $(FLOW_BUILD)/floorplan.odb
CHECK_CORES     := 2
CHECK_OPENROAD   = openroad -exit -no_init -threads $(CHECK_CORES)
CHECK_TIMING     = CHECK_ODB=$(1) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$(2)
CLOCK_CORNERS    = SS TT FF
REPORT_CORNERS   = SS FF

.PHONY: check-clock clock-report check-layout check-clock-broken clock-report-broken check-layout-broken \
        check-outline-broken

# Skew and insertion delay, one session for each corner
check-clock: $(CLOCK_CORNERS:%=check-clock-%)

check-clock-%: $(CHECK_STAGE)
	@mkdir -p $(FLOW_BUILD)/reports
	@$(call CHECK_TIMING,$(CHECK_ODB),$*) $(CHECK_OPENROAD) checks/clock_tree.tcl \
	  > $(FLOW_BUILD)/reports/clock_tree_$*.txt 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^clock_tree: $* \|ERROR" $(FLOW_BUILD)/reports/clock_tree_$*.txt; exit $$status

# Macro clock report at SS and FF, both corners in one file for the hand-off. A corner's
# report is written even where a slack is negative, and its FAIL lines fail the target.
clock-report: $(REPORT_CORNERS:%=clock-report-%)
	@cat $(REPORT_CORNERS:%=$(FLOW_BUILD)/reports/clock_report_%.txt) > $(FLOW_BUILD)/reports/clock_report.txt
	@grep "^FAIL\|^clock_report:" $(FLOW_BUILD)/reports/clock_report.txt
	@! grep -q "^FAIL" $(FLOW_BUILD)/reports/clock_report.txt

clock-report-%: $(CHECK_STAGE)
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@rm -f $(FLOW_BUILD)/reports/clock_report_$*.txt
	@$(call CHECK_TIMING,$(CHECK_ODB),$*) CHECK_REPORT=$(FLOW_BUILD)/reports/clock_report_$*.txt \
	  $(CHECK_OPENROAD) checks/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_$*.log 2>&1; \
	  test -s $(FLOW_BUILD)/reports/clock_report_$*.txt || { tail -20 $(FLOW_BUILD)/logs/clock_report_$*.log; exit 1; }

# Hold buffers, Vt, outline and utilization, then the floorplan check again for the pins,
# macros and scan chains
check-layout: $(CHECK_STAGE)
	@status=0; \
	openroad -python -exit checks/layout.py $(CHECK_ODB) $(CHECK_FLOORPLAN) || status=1; \
	openroad -python -exit flow/check_floorplan.py $(CHECK_ODB) $(NETLIST) || status=1; \
	exit $$status

# Each check must fail on a damaged copy of the final database
$(FLOW_BUILD)/clock_broken.odb: $(CHECK_STAGE) tests/cases/clock_broken.tcl
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	CHECK_ODB=$(CHECK_ODB) FLOW_BUILD=$(FLOW_BUILD) $(CHECK_OPENROAD) tests/cases/clock_broken.tcl \
	  > $(FLOW_BUILD)/logs/clock_broken.log 2>&1

check-clock-broken: $(FLOW_BUILD)/clock_broken.odb
	! $(call CHECK_TIMING,$<,SS) $(CHECK_OPENROAD) checks/clock_tree.tcl > $(FLOW_BUILD)/logs/check_clock_broken.log 2>&1
	grep "^FAIL clk skew" $(FLOW_BUILD)/logs/check_clock_broken.log
	grep "^FAIL clk insertion .*latest at the macro pin" $(FLOW_BUILD)/logs/check_clock_broken.log

clock-report-broken: $(FLOW_BUILD)/clock_broken.odb
	! $(call CHECK_TIMING,$<,SS) CHECK_REPORT=$(FLOW_BUILD)/reports/clock_report_broken.txt \
	  $(CHECK_OPENROAD) checks/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_broken.log 2>&1
	grep -c "^FAIL .* ps$$" $(FLOW_BUILD)/reports/clock_report_broken.txt

check-layout-broken: $(CHECK_STAGE)
	@mkdir -p $(FLOW_BUILD)/logs
	CHECK_ODB=$(CHECK_ODB) FLOW_BUILD=$(FLOW_BUILD) $(CHECK_OPENROAD) tests/cases/layout_broken.tcl \
	  > $(FLOW_BUILD)/logs/layout_broken.log 2>&1
	! openroad -python -exit checks/layout.py $(FLOW_BUILD)/layout_broken.odb $(CHECK_FLOORPLAN) \
	  > $(FLOW_BUILD)/logs/check_layout_broken.log 2>&1
	grep "^FAIL hold buffers" $(FLOW_BUILD)/logs/check_layout_broken.log
	grep "^FAIL SLVT" $(FLOW_BUILD)/logs/check_layout_broken.log
	grep "^FAIL die" $(FLOW_BUILD)/logs/check_layout_broken.log
	grep "^FAIL cell density" $(FLOW_BUILD)/logs/check_layout_broken.log
	! openroad -python -exit flow/check_floorplan.py $(FLOW_BUILD)/layout_broken.odb $(NETLIST) \
	  > $(FLOW_BUILD)/logs/check_pins_broken.log 2>&1
	grep "^FAIL .*pins on the sides.*hclk off the south edge.*rsp_valid on M7" $(FLOW_BUILD)/logs/check_pins_broken.log

# Both outline checks must fail on a copy of the floorplan whose die and core are one site wider
OUTLINE_BROKEN = $(FLOW_BUILD)/outline_broken.odb

check-outline-broken: $(CHECK_STAGE)
	@mkdir -p $(FLOW_BUILD)/logs
	echo 'read_db $(CHECK_FLOORPLAN); set block [ord::get_db_block]; \
	  set site [[[lindex [$$block getRows] 0] getSite] getWidth]; set die [$$block getDieArea]; \
	  set wider [odb::new_Rect [$$die xMin] [$$die yMin] [expr {[$$die xMax] + $$site}] [$$die yMax]]; \
	  $$block setDieArea $$wider; $$block setCoreArea $$wider; write_db $(OUTLINE_BROKEN)' | \
	  $(CHECK_OPENROAD) > $(FLOW_BUILD)/logs/outline_broken.log 2>&1
	! openroad -python -exit flow/check_floorplan.py $(OUTLINE_BROKEN) $(NETLIST) > $(FLOW_BUILD)/logs/check_outline_broken.log 2>&1
	grep "^FAIL die .* not the frozen outline" $(FLOW_BUILD)/logs/check_outline_broken.log
	! openroad -python -exit checks/layout.py $(CHECK_ODB) $(OUTLINE_BROKEN) > $(FLOW_BUILD)/logs/layout_outline_broken.log 2>&1
	grep "^FAIL die .* not the frozen outline .* in the floorplan" $(FLOW_BUILD)/logs/layout_outline_broken.log
