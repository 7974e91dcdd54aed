# ECO 1, release 1.1: the frozen RTL with eco/eco1.patch, synthesized with the 1.0 settings, and
# the layout ECO of flow/eco1.tcl on the 1.0 final database, then the 1.0 finish and stream.
# Included after flow.mk, backend.mk, checks/layout.mk and flow/handoff.mk, whose stage macro
# and targets it uses.

ECO1_PATCH     ?= eco/eco1.patch
ECO1_RTL        = build/eco1/rtl
ECO1_RTL_FILES  = $(sort $(wildcard $(ECO1_RTL)/*.sv))
ECO1_BUILD     ?= build/eco1/flow
ECO1_BASE      := $(FLOW_BUILD)
ECO1_FINAL      = $(ECO1_BUILD)/final
ECO1_DESIGN     = eco/thistle_dir_eco1.json
ECO1_CONFIG     = signoff/thistle_dir_eco1.toml

# The sessions of flow/eco1.tcl in their order, those of them that route, and the database that
# the last one writes
ECO1_STEPS       = logic setup hold_FF route
ECO1_ROUTE_STEPS = route
ECO1_ODB         = $(ECO1_BUILD)/eco.odb

.PHONY: drc-seeds-eco1 eco1-rtl eco1-synth eco1-stages eco1-vt eco1 eco1-design check-eco1-design check-eco1-design-broken \
        bench-eco1 function-eco1 signoff-run-eco1 signoff-eco1 own-checks-eco1 own-checks-broken-eco1 \
        handoff handoff-1.0 eco1-done eco1-folder check-cone-equiv-eco1 check-cone-equiv-eco1-broken \
        check-equiv-points-eco1 check-equiv-points-eco1-broken

# The stage macro keeps its stamps and logs in $(FLOW_BUILD), which for these targets is ECO 1's
# folder. private keeps that value from the 1.0 stages that they depend on.
eco1-rtl eco1-stages eco1-vt eco1: private FLOW_BUILD = $(ECO1_BUILD)

# Patched RTL
# The patch is applied to a copy of rtl/ with no fuzz. A hunk that fails, or that lands with an
# offset, stops the stage, since the patch is written against the frozen RTL.
ECO1_PATCH_DIR = build/eco1/patch

eco1-rtl:
	@test -f $(ECO1_PATCH) || { echo "eco1-rtl: no patch at $(ECO1_PATCH)"; exit 1; }
	$(call flow_stage,eco1_rtl,$(ECO1_PATCH) $(FLOW_RTL),$(ECO1_RTL)/thistle_dir.sv,\
	  rm -rf $(ECO1_PATCH_DIR) && mkdir -p $(ECO1_PATCH_DIR)/rtl && cp $(FLOW_RTL) $(ECO1_PATCH_DIR)/rtl/ && \
	  patch -p1 -d $(ECO1_PATCH_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -i $(abspath $(ECO1_PATCH)) > $(ECO1_PATCH_DIR)/patch.txt; status=$$?; \
	  cat $(ECO1_PATCH_DIR)/patch.txt; \
	  if [ $$status -ne 0 ] || grep -q "offset\|fuzz" $(ECO1_PATCH_DIR)/patch.txt; then \
	    echo "eco1-rtl: $(ECO1_PATCH) does not apply cleanly to rtl/"; exit 1; \
	  fi; \
	  rm -rf $(ECO1_RTL) && mv $(ECO1_PATCH_DIR)/rtl $(ECO1_RTL) && rm -rf $(ECO1_PATCH_DIR))
	@grep "^patching" $(ECO1_BUILD)/logs/eco1_rtl.log

# Synthesis of the patched copy: the synth stage itself, run in ECO 1's folder. The file list is
# passed unexpanded, so that the new make reads the copy as eco1-rtl left it.
eco1-synth: eco1-rtl
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_BUILD) ECO1_BASE=$(ECO1_BASE) FLOW_RTL='$$(ECO1_RTL_FILES)'

# Layout ECO
# Each step is one session of flow/eco1.tcl, which reads the 1.0 final database and writes in
# ECO 1's folder. The scripts that it sources or runs are inputs too.
ECO1_INPUTS       = $(ECO1_BASE)/final.stamp flow/eco1.tcl flow/route_layers.tcl flow/extract.tcl \
                    $(ECO1_BUILD)/synth/thistle_dir.v $(SDC_INPUTS)
ECO1_VT           = $(ECO1_BUILD)/vt
ECO1_VT_INPUTS    = $(ECO1_BUILD)/eco1.stamp flow/eco.tcl flow/extract.tcl flow/route_layers.tcl $(SDC_INPUTS)
ECO1_FINAL_INPUTS = $(ECO1_BUILD)/eco1_vt.stamp flow/finish.tcl $(SDC_INPUTS)

eco1-stages: final eco1-synth
	@test -n "$(strip $(ECO1_STEPS))" || { echo "eco1: ECO1_STEPS names no session of flow/eco1.tcl"; exit 1; }
	$(call flow_stage,eco1,$(ECO1_INPUTS),$(ECO1_ODB),\
	  rm -f $(ECO1_ODB) && \
	  for step in $(ECO1_STEPS); do \
	    threads=$(FLOW_CORES); \
	    if echo " $(ECO1_ROUTE_STEPS) " | grep -q " $$step "; then threads=$(ROUTE_CORES); fi; \
	    echo "eco1: $$step on $$threads threads"; \
	    FLOW_BUILD=$(ECO1_BASE) ECO1_BUILD=$(ECO1_BUILD) ECO1_STEP=$$step \
	      openroad -exit -no_init -threads $$threads flow/eco1.tcl || exit 1; \
	  done && \
	  test -f $(ECO1_ODB),\
	  $(ECO1_STEPS) / $(ECO1_ROUTE_STEPS) / $(ECO1_ODB))
	@grep "^eco1:" $(ECO1_BUILD)/logs/eco1.log

# Setup again on the routed result, by threshold-voltage swaps alone: the vt and vt_apply
# sessions of the 1.0 timing ECO (flow/eco.tcl), in a folder of their own that starts from a
# copy of ECO 1's routed database. Run 027: the routed ECO read -12.8 ps at SS on its
# extraction where the repair had read +21.9 ps through the new cells, on a held net of the
# pending table (net23603, 30 loads) that the route step took up and routed again.
eco1-vt: eco1-stages
	$(call flow_stage,eco1_vt,$(ECO1_VT_INPUTS),$(ECO1_VT)/eco.odb,\
	  rm -rf $(ECO1_VT) && mkdir -p $(ECO1_VT)/logs && cp $(ECO1_ODB) $(ECO1_VT)/eco_routed.odb && \
	  FLOW_BUILD=$(ECO1_VT) ECO_STEP=vt $(OPENROAD) flow/eco.tcl && \
	  FLOW_BUILD=$(ECO1_VT) ECO_STEP=vt_apply $(OPENROAD) flow/eco.tcl,\
	  vt vt_apply)
	@grep "^eco:" $(ECO1_BUILD)/logs/eco1_vt.log

# Finish and stream, as the 1.0 final stage, on the swapped database. finish.tcl reads
# $(FLOW_BUILD)/eco.odb and writes final/ and reports/ beside it, so it runs in the swaps'
# folder, and its results are moved to ECO 1's.
eco1: eco1-vt
	$(call flow_stage,eco1_final,$(ECO1_FINAL_INPUTS),$(ECO1_FINAL)/thistle_dir.gds,\
	  FLOW_BUILD=$(ECO1_VT) $(OPENROAD) flow/finish.tcl && \
	  rm -rf $(ECO1_FINAL) && mv $(ECO1_VT)/final $(ECO1_FINAL) && \
	  mkdir -p $(ECO1_BUILD)/reports && cp $(ECO1_VT)/reports/final_*.rpt $(ECO1_BUILD)/reports/ && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO1_FINAL)/thistle_dir.lyt --reference-dir $(ECO1_FINAL) --lef-files $(STREAM_LEFS) && \
	  GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=thistle_dir -rd in_def=$(ECO1_FINAL)/thistle_dir.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(ECO1_FINAL)/thistle_dir.gds \
	    -rd tech_file=$(ECO1_FINAL)/thistle_dir.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@grep "^final:\|ERROR" $(ECO1_BUILD)/logs/eco1_final.log

# Design file of the ECO configuration
$(ECO1_DESIGN): design.json eco/design_eco1.py
	python3 eco/design_eco1.py

eco1-design: $(ECO1_DESIGN)

check-eco1-design:
	python3 eco/design_eco1.py --check

# The check must fail when design.json has a run that the ECO's design file lacks
check-eco1-design-broken:
	@mkdir -p build/eco1
	python3 -c "import json; design = json.load(open('design.json')); \
	  design['bench']['plusargs'].append('+test=workload +seed=2'); \
	  json.dump(design, open('build/eco1/design_broken.json', 'w'), indent=2)"
	! python3 eco/design_eco1.py --check build/eco1/design_broken.json $(ECO1_DESIGN) > build/eco1/design_broken.log
	grep "^design_eco1: FAIL .*(bench differ)" build/eco1/design_broken.log

# Function checks of the ECO configuration on the patched copy
bench-eco1: eco1-rtl $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench-eco1

function-eco1: eco1-rtl $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function-eco1

# Own checks on ECO 1's database
# They run in a make of their own on ECO 1's folder, with 1.0's floorplan for the frozen outline,
# the patched RTL for the cell count by unit, and the ECO's sign-off record for the hand-off.
# eco1-done stands in there for the stages that the 1.0 checks depend on.
ECO1_SIGNOFF = build/signoff/thistle_dir_eco1
ECO1_CHECKS  = FLOW_BUILD=$(ECO1_BUILD) ECO1_BASE=$(ECO1_BASE) \
               CHECK_STAGE=eco1-done BUMPS_STAGE=eco1-done CELLS_STAGE=eco1-done \
               CHECK_FLOORPLAN=$(ECO1_BASE)/floorplan.odb BUMPS_ODB=$(ECO1_FINAL)/thistle_dir.odb \
               CELLS_RTL=$(ECO1_RTL) SIM_BUILD=build/eco1/simchk HANDOFF_SIGNOFF=$(ECO1_SIGNOFF)

eco1-done:
	@test -f $(ECO1_BUILD)/eco1_final.stamp -a -f $(ECO1_BUILD)/synth.stamp || \
	  { echo "eco1: no finished ECO 1 database in $(ECO1_BUILD), run make eco1"; exit 1; }

# The checks that read the ECO's sign-off record run after its sign-off run, the others beside it
ECO1_OWN_CHECKS   = check-cone-equiv-eco1-broken
ECO1_EQUIV_CHECKS = check-equiv-points-eco1 check-equiv-points-eco1-broken

own-checks-eco1: eco1
	$(MAKE) --no-print-directory $(ECO1_CHECKS) own-checks check-equiv-points-eco1

own-checks-broken-eco1: eco1
	$(MAKE) --no-print-directory $(ECO1_CHECKS) own-checks-broken check-cone-equiv-eco1-broken check-equiv-points-eco1-broken

# Write-buffer parity registers, proved by our own check
# Sign-off's equivalence check left the parity bits of bank 0's write-buffer words undecided on
# run 026's trial: each is an XOR of 63 register bits, built as differently shaped trees by the
# 1.0 synthesis and by that of the patched RTL. checks/cone_equiv.py proves every bank's, by BDD.
# The open row of the check's registers item would also hide any other register that differs or
# is undecided, so checks/equiv_points.py holds the points that the sign-off run left unproved
# to undecided next states of these 24.
ECO1_PARITY  = $(foreach bank,0 1 2 3,$(foreach slot,0 1 2 3 4 5,dir_array.bank[$(bank)].slot[$(slot)].word_q[63]))
CONE_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CONE_LIBERTY = $(foreach vt,LVT SLVT,$(wildcard $(CONE_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib.gz) \
                 $(CONE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(CONE_LIB_DIR)/fakeram_256x64.lib $(CONE_LIB_DIR)/fakeram_256x128.lib
CONE_EQUIV   = python3 checks/cone_equiv.py --gold $(ECO1_BUILD)/synth/thistle_dir.v \
                 --gate $(ECO1_BUILD)/final/thistle_dir.v $(CONE_LIBERTY:%=--liberty %) \
                 --hold scan_en=0 --hold test_mode=0 $(foreach register,$(ECO1_PARITY),--register '$(register)')

check-cone-equiv-eco1: eco1-done
	$(CONE_EQUIV) --work build/eco1/cone_equiv

# One XOR in the cones turned into an XNOR must fail the check
check-cone-equiv-eco1-broken: eco1-done
	@mkdir -p build/eco1
	! $(CONE_EQUIV) --damage --work build/eco1/cone_equiv_broken > build/eco1/cone_equiv_broken.log
	grep "^cone_equiv: FAIL" build/eco1/cone_equiv_broken.log | head -3

EQUIV_POINTS = python3 checks/equiv_points.py check $(foreach register,$(ECO1_PARITY),--register '$(register)')

check-equiv-points-eco1: check-cone-equiv-eco1
	$(EQUIV_POINTS) $(ECO1_SIGNOFF) --database $(ECO1_FINAL)/thistle_dir.odb

# A copy of the final database in which one register beside the parity bits loads its next state
# ANDed with req_valid, compared by sign-off's equivalence check alone, must fail the check on
# that register
ECO1_EQUIV_BROKEN  = build/eco1/equiv_broken
ECO1_EQUIV_DAMAGED = dir_array.bank[0].slot[0].word_q[0]

check-equiv-points-eco1-broken: eco1-done
	rm -rf $(ECO1_EQUIV_BROKEN) && mkdir -p $(ECO1_EQUIV_BROKEN)/synth $(ECO1_EQUIV_BROKEN)/final
	cp $(ECO1_BUILD)/synth/thistle_dir.v $(ECO1_EQUIV_BROKEN)/synth/
	openroad -python -exit checks/equiv_points.py damage $(ECO1_FINAL)/thistle_dir.odb \
	  $(ECO1_EQUIV_BROKEN)/final/thistle_dir.odb --register '$(ECO1_EQUIV_DAMAGED)' --port req_valid \
	  > $(ECO1_EQUIV_BROKEN)/damage.log 2>&1 || { tail -5 $(ECO1_EQUIV_BROKEN)/damage.log; exit 1; }
	signoff run $(ECO1_CONFIG) -j 2 -D build=$(ECO1_EQUIV_BROKEN) -D base=$(ECO1_BASE) --only equiv \
	  --out $(ECO1_EQUIV_BROKEN)/signoff > $(ECO1_EQUIV_BROKEN)/signoff.log 2>&1; \
	  grep "^[A-Z]* *equiv \|registers:" $(ECO1_EQUIV_BROKEN)/signoff.log | cut -c1-160
	! $(EQUIV_POINTS) $(ECO1_EQUIV_BROKEN)/signoff --database $(ECO1_EQUIV_BROKEN)/final/thistle_dir.odb \
	  > $(ECO1_EQUIV_BROKEN)/equiv_points.log
	grep -F "equiv_points: FAIL register $(ECO1_EQUIV_DAMAGED) differs" $(ECO1_EQUIV_BROKEN)/equiv_points.log

# The release's hand-off package is ECO 1's, with its match check. handoff-1.0 writes 1.0's
# into $(FLOW_BUILD)/handoff, for comparison.
handoff: eco1
	$(MAKE) --no-print-directory $(ECO1_CHECKS) check-handoff

handoff-1.0: check-handoff

# Sign-off of ECO 1: its stages, then its sign-off run beside its own checks, then its hand-off
# package (the Makefile's signoff target says what runs beside this)
signoff-run-eco1: eco1
	@mkdir -p build/signoff
	flock $(SIGNOFF_LOCK) signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) -D build=$(ECO1_BUILD) -D base=$(ECO1_BASE)

signoff-eco1: final
	+@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/1.1-*; \
	$(call labelled,1.1-flow,eco1); \
	if [ "$$(cat $(SIGNOFF_STATUS)/1.1-flow)" = 0 ]; then \
	  $(call labelled,1.1-signoff,signoff-run-eco1) & \
	  $(call labelled,1.1-checks,$(ECO1_CHECKS) -k $(OWN_CHECKS) $(OWN_CHECKS_BROKEN) $(ECO1_OWN_CHECKS)) & \
	  wait; \
	  $(call labelled,1.1-handoff,$(ECO1_CHECKS) -k $(HANDOFF_CHECKS)) & \
	  $(call labelled,1.1-equiv,$(ECO1_CHECKS) -k $(ECO1_EQUIV_CHECKS)) & \
	  $(call labelled,1.1-drc,drc-seeds-eco1) & \
	  wait; \
	  $(call all_passed,1.1-flow 1.1-signoff 1.1-checks 1.1-handoff 1.1-equiv 1.1-drc); \
	fi; \
	$(call all_passed,1.1-flow)

# The 1.0 stages never run in ECO 1's folder, whose database comes from the 1.0 final database,
# and synthesis runs there only on the patched copy
ifeq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO1_BUILD)))
floorplan place cts global-route route eco final: eco1-folder
ifneq ($(filter-out $(ECO1_RTL)/%,$(FLOW_RTL)),)
synth: eco1-folder
endif
endif

eco1-folder:
	@echo "eco1: $(FLOW_BUILD) is ECO 1's folder, where the 1.0 stages never run"; exit 1

# DRC on five more draws of the deck's windows, side by side on two threads each, since the
# deck checks 96 of the die's 480 windows a run
ECO1_DRC_SEEDS = 11 12 13 14 15

drc-seeds-eco1: eco1
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for seed in $(ECO1_DRC_SEEDS); do \
	  signoff run $(ECO1_CONFIG) -j 2 -D build=$(ECO1_BUILD) -D base=$(ECO1_BASE) --only drc --seed $$seed \
	    --out build/signoff/drc_seed$$seed > build/signoff/drc_seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(ECO1_DRC_SEEDS); do echo "seed $$seed:"; grep "drc \|^SIGNOFF" build/signoff/drc_seed$$seed.log; done; \
	exit $$status
