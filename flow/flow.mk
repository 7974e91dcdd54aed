# Flow stages: ORFS synthesis, then the team's own floorplan and placement in OpenROAD.
# Each stage keeps a stamp with the hash of its inputs, and the stamp of the stage before
# is one of them, so a run restarts from the first stage whose inputs changed.

FLOW_BUILD  ?= build/flow
FLOW_CORES  := 8
FLOW_RTL    ?= $(sort $(wildcard rtl/*.sv))
ORFS_WORK    = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULT  = $(ORFS_WORK)/results/asap7/thistle_dir/base
NETLIST      = $(FLOW_BUILD)/synth/thistle_dir.v
OPENROAD     = openroad -exit -no_init -threads $(FLOW_CORES)

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4 has
# no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_INPUTS     = flow/config.mk $(FLOW_RTL)
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.stamp flow/floorplan.tcl flow/libraries.tcl flow/scan.tcl \
                   flow/pdn.tcl flow/pins.tcl flow/pin_order.txt
PLACE_INPUTS     = $(FLOW_BUILD)/floorplan.stamp flow/place.tcl flow/mirroring.tcl flow/libraries.tcl flow/scan.tcl \
                   flow/constraints/func.sdc flow/constraints/common.sdc

# $(call flow_stage,NAME,INPUT FILES,OUTPUT,COMMAND,SETTINGS); the settings are hashed too.
# A stage restored from a stage archive (flow/archive.py) has its stamp, and either its output
# or a NAME.restored mark where the archive left the output out; with changed inputs such a
# stage cannot run, since the database before it is not there.
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@hash=$$( { sha256sum $(2); echo '$(5)'; } | sha256sum | cut -c1-32); \
	if [ -f $(3) -o -f $(FLOW_BUILD)/$(1).restored ] && [ "$$(cat $(FLOW_BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	elif [ -f $(FLOW_BUILD)/$(1).restored ]; then \
	  echo "$(1): restored from a stage archive without its output, and its inputs have changed since: make clean, then build again"; \
	  exit 1; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	  ( $(4) ) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	  echo $$hash > $(FLOW_BUILD)/$(1).stamp; \
	fi
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-broken

synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(NETLIST),\
	  rm -rf $(ORFS_WORK) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	    DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_RESULT)/1_2_yosys.v && \
	  mkdir -p $(FLOW_BUILD)/synth && \
	  cp $(ORFS_RESULT)/1_2_yosys.v $(NETLIST) && \
	  cp $(ORFS_WORK)/reports/asap7/thistle_dir/base/synth_stat.txt $(FLOW_BUILD)/synth/synth_stat.txt,\
	  $(FLOW_DONT_USE))
	@grep -m1 "cells$$" $(FLOW_BUILD)/synth/synth_stat.txt

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_BUILD)/floorplan.odb,\
	  FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) flow/floorplan.tcl)
	@grep "^floorplan:" $(FLOW_BUILD)/logs/floorplan.log

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(FLOW_BUILD)/place.odb,\
	  FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) flow/place.tcl)
	@grep "^worst slack\|^tns\|^Design area\|^place:" $(FLOW_BUILD)/logs/place.log

check-floorplan: place
	openroad -python -exit flow/check_floorplan.py $(FLOW_BUILD)/place.odb $(NETLIST)

# The check must fail on a damaged copy of the placed database
check-floorplan-broken: place
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init tests/cases/floorplan_broken.tcl > $(FLOW_BUILD)/logs/broken.log 2>&1
	! openroad -python -exit flow/check_floorplan.py $(FLOW_BUILD)/broken.odb $(NETLIST) > $(FLOW_BUILD)/logs/check_broken.log 2>&1
	grep -c "^FAIL" $(FLOW_BUILD)/logs/check_broken.log
