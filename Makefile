# thistle-dir: RTL to GDS and sign-off

SIGNOFF_CONFIG := signoff/thistle_dir.toml
SIGNOFF_CORES  := 8

.PHONY: all lint bench function model ci early signoff signoff-start signoff-run signoff-1.0 own-checks own-checks-broken \
        check-bumps clean check-docs unit-cells unit-cells-broken

all: signoff

include flow/flow.mk
include flow/backend.mk
include checks/layout.mk
include checks/sim.mk
include flow/handoff.mk
include flow/pictures.mk
include flow/eco1.mk
include flow/archive.mk

# RTL checks
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module thistle_dir $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D build=$(FLOW_BUILD) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# What CI runs on every landing
ci: function check-eco1-design bench-eco1 place early check-floorplan

# The whole sign-off of releases 1.0 and 1.1, outside CI. Once the 1.0 database is built, two
# branches run side by side, each line of their output labelled with its part:
#   1.0  its sign-off run (8 threads) beside its own checks (one 2-thread OpenROAD session or
#        one simulation at a time), then its hand-off package
#   1.1  ECO 1's synthesis (8), sessions (8, or 11 to route) and finish (8), then its sign-off
#        run beside its own checks, then its hand-off package
# The ECO's router can therefore meet the 1.0 sign-off run and checks for the half hour of that
# run: up to 21 threads on 15 cores, and the router's memory (36 GB in the 1.0 routes) beside
# the run's. Only one router ever runs, since the 1.0 routing stages end before the branches
# start. The two sign-off runs never overlap: each holds build/signoff/run.lock, so the ECO's
# waits for 1.0's, and their drc, lvs and extraction never meet. Each hand-off waits for its own
# sign-off run, whose record gives the package's power summary.
# The verdicts are in build/signoff/thistle_dir/report.json and
# build/signoff/thistle_dir_eco1/report.json; an OPEN verdict exits 0 here, and the items
# behind it are listed in signoff/pending.
SIGNOFF_STATUS = build/signoff/status
SIGNOFF_LOCK   = build/signoff/run.lock

# $(call labelled,PART,MAKE ARGUMENTS): a make whose output lines start with PART, and whose
# exit status is kept in $(SIGNOFF_STATUS)/PART. Recipes that use it start with +, so that
# make -n goes into the parts.
labelled = { $(MAKE) --no-print-directory $(2); echo $$? > $(SIGNOFF_STATUS)/$(1); } 2>&1 | sed -u 's/^/$(1): /'

# $(call all_passed,PARTS): prints each part's status, and fails unless every one is 0
all_passed = status=0; \
	for part in $(1); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null); \
	  echo "signoff: $$part exit status $${result:-none}"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

signoff:
	@$(MAKE) --no-print-directory signoff-start
	@$(MAKE) --no-print-directory final
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 & release=$$!; \
	$(MAKE) --no-print-directory signoff-eco1 & eco=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	echo "signoff: releases 1.0 and 1.1 $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Where a sign-off starts. Release 1.0 is the final database in archive/1.0-final, on which ECO 1
# is laid out. The 1.0 flow's detailed route took another course on another machine (run 031),
# so a database built again is not that one, and the gate-level bench's random starts, which
# depend on the netlist, meet the 1.0 victim pointer fault in other runs on it than the pending
# list names (the resets run, run 035). So a sign-off in an empty build folder first restores
# the 1.0 archive, and ECO 1's archive where ECO 1's folder holds no stage; a folder that holds
# stages is built on as it is. SIGNOFF_FROM=scratch builds every stage here instead.
SIGNOFF_FROM ?= archive

signoff-start:
	@if [ "$(SIGNOFF_FROM)" = scratch ]; then \
	  echo "signoff: every stage is built here (SIGNOFF_FROM=scratch)"; \
	elif [ "$(SIGNOFF_FROM)" != archive ]; then \
	  echo "signoff: SIGNOFF_FROM is archive or scratch, not $(SIGNOFF_FROM)"; exit 1; \
	elif ls $(FLOW_BUILD)/*.stamp > /dev/null 2>&1; then \
	  echo "signoff: $(FLOW_BUILD) holds stages, which are built on; no archive restored"; \
	elif [ -z "$(ARCHIVE)" ]; then \
	  echo "signoff: no archive in $(ARCHIVE_DIR)/ to start from (SIGNOFF_FROM=scratch builds every stage)"; exit 1; \
	else \
	  python3 flow/archive.py unpack --build $(FLOW_BUILD) $(ARCHIVE) || exit 1; \
	  if [ -z "$(ECO1_ARCHIVE)" ]; then \
	    echo "signoff: no archive of ECO 1 in $(ARCHIVE_DIR)/, so its stages are built here"; \
	  elif ls $(ECO1_BUILD)/*.stamp > /dev/null 2>&1; then \
	    echo "signoff: $(ECO1_BUILD) holds stages, which are built on; ECO 1's archive not restored"; \
	  else \
	    python3 flow/archive.py unpack --build $(ECO1_BUILD) $(ECO1_ARCHIVE) || exit 1; \
	  fi; \
	fi

signoff-1.0: final
	+@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/1.0-*; \
	$(call labelled,1.0-signoff,signoff-run) & \
	$(call labelled,1.0-checks,-k $(OWN_CHECKS) $(OWN_CHECKS_BROKEN)) & \
	wait; \
	$(call labelled,1.0-handoff,-k $(HANDOFF_CHECKS)); \
	$(call all_passed,1.0-signoff 1.0-checks 1.0-handoff)

signoff-run: final
	@mkdir -p build/signoff
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D build=$(FLOW_BUILD)

# Our own scripts on the final database and netlist, and each one on a damaged input. The
# hand-off checks are kept apart, since the package takes its power from the sign-off record.
OWN_CHECKS        = check-bumps check-clock clock-report check-layout check-scan check-four-state risks unit-cells
OWN_CHECKS_BROKEN = check-clock-broken clock-report-broken check-layout-broken check-outline-broken check-scan-broken \
                    check-four-state-broken unit-cells-broken
HANDOFF_CHECKS    = handoff-package check-handoff check-handoff-broken

own-checks: $(OWN_CHECKS) handoff-package check-handoff
own-checks-broken: $(OWN_CHECKS_BROKEN) check-handoff-broken

# The bump points that sign-off's IR check feeds are written from the floorplan's grid
BUMPS_STAGE ?= floorplan
BUMPS_ODB   ?= $(FLOW_BUILD)/floorplan.odb

check-bumps: $(BUMPS_STAGE)
	openroad -python -exit flow/bumps.py $(BUMPS_ODB) $(FLOW_BUILD)/bumps.toml
	cmp $(FLOW_BUILD)/bumps.toml signoff/thistle_dir.bumps.toml

# Synthesized cells by RTL unit, against the synthesis report's count
CELLS_STAGE ?= synth
CELLS_RTL   ?= rtl

unit-cells: $(CELLS_STAGE)
	python3 checks/unit_cells.py $(NETLIST) $(FLOW_BUILD)/synth/synth_stat.txt $(CELLS_RTL)

# The count must fail against a report that gives one cell more
unit-cells-broken: $(CELLS_STAGE)
	awk '/cells$$/ && !done { $$1 = $$1 + 1; done = 1 } { print }' $(FLOW_BUILD)/synth/synth_stat.txt \
	  > $(FLOW_BUILD)/synth/synth_stat_broken.txt
	! python3 checks/unit_cells.py $(NETLIST) $(FLOW_BUILD)/synth/synth_stat_broken.txt $(CELLS_RTL)

clean:
	rm -rf build/flow build/eco1 build/signoff

# Documents parse without warnings
check-docs:
	python3 -m docutils --halt=warning doc/interface.rst /dev/null
	python3 -m docutils --halt=warning doc/specification.rst /dev/null
	python3 -m docutils --halt=warning doc/integration.rst /dev/null
	python3 -m docutils --halt=warning doc/design_review.rst /dev/null
	python3 -m docutils --halt=warning doc/models.rst /dev/null
	python3 -m docutils --halt=warning doc/release_notes.rst /dev/null
