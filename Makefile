# thistle-dir: RTL to GDS and sign-off

SIGNOFF_CONFIG := signoff/thistle_dir.toml
SIGNOFF_CORES  := 8

.PHONY: all lint bench function model ci early signoff own-checks own-checks-broken check-bumps clean check-docs \
        unit-cells unit-cells-broken

all: signoff

include flow/flow.mk
include flow/backend.mk
include checks/layout.mk
include checks/sim.mk
include flow/handoff.mk
include flow/pictures.mk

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
ci: function place early check-floorplan

# The whole sign-off, outside CI: every stage to GDS, the command, then our own scripts.
# The command's verdict is in build/signoff/thistle_dir/report.json; an OPEN verdict exits 0
# here, and the items behind it are listed in signoff/pending.
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D build=$(FLOW_BUILD) || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-broken || status=1; \
	exit $$status

# Our own scripts on the final database and netlist, and each one on a damaged input
own-checks: check-bumps check-clock clock-report check-layout check-scan check-four-state handoff check-handoff \
            risks unit-cells
own-checks-broken: check-clock-broken clock-report-broken check-layout-broken check-scan-broken \
                   check-four-state-broken check-handoff-broken unit-cells-broken

# The bump points that sign-off's IR check feeds are written from the floorplan's grid
check-bumps: floorplan
	openroad -python -exit flow/bumps.py $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/bumps.toml
	cmp $(FLOW_BUILD)/bumps.toml signoff/thistle_dir.bumps.toml

# Synthesized cells by RTL unit, against the synthesis report's count
unit-cells: synth
	python3 checks/unit_cells.py $(NETLIST) $(FLOW_BUILD)/synth/synth_stat.txt

# The count must fail against a report that gives one cell more
unit-cells-broken: synth
	awk '/cells$$/ && !done { $$1 = $$1 + 1; done = 1 } { print }' $(FLOW_BUILD)/synth/synth_stat.txt \
	  > $(FLOW_BUILD)/synth/synth_stat_broken.txt
	! python3 checks/unit_cells.py $(NETLIST) $(FLOW_BUILD)/synth/synth_stat_broken.txt

clean:
	rm -rf build/flow build/signoff

# Documents parse without warnings
check-docs:
	python3 -m docutils --halt=warning doc/interface.rst /dev/null
	python3 -m docutils --halt=warning doc/specification.rst /dev/null
	python3 -m docutils --halt=warning doc/integration.rst /dev/null
	python3 -m docutils --halt=warning doc/design_review.rst /dev/null
	python3 -m docutils --halt=warning doc/models.rst /dev/null
	python3 -m docutils --halt=warning doc/release_notes.rst /dev/null
