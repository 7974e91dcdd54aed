# thistle-dir: RTL to GDS and sign-off

SIGNOFF_CONFIG := signoff/thistle_dir.toml
SIGNOFF_CORES  := 8

.PHONY: all lint bench function model ci early signoff clean check-docs

all: signoff

include flow/flow.mk

# RTL checks
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module thistle_dir $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# What CI runs on every landing
ci: function place early check-floorplan

signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/flow build/signoff

# Documents parse without warnings
check-docs:
	python3 -m docutils --halt=warning doc/interface.rst /dev/null
	python3 -m docutils --halt=warning doc/specification.rst /dev/null
	python3 -m docutils --halt=warning doc/integration.rst /dev/null
	python3 -m docutils --halt=warning doc/design_review.rst /dev/null
	python3 -m docutils --halt=warning doc/models.rst /dev/null
