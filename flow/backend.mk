# Back end stages after placement: clock tree, global and detailed routing, the timing ECO on
# the routed block, fill and the GDS.
# Included beside flow.mk, whose stamps and stage macro they share.

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FINAL_DIR    = $(FLOW_BUILD)/final
STREAM_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS   = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

SDC_INPUTS          = flow/constraints/func.sdc flow/constraints/common.sdc
CTS_INPUTS          = $(FLOW_BUILD)/place.stamp flow/cts.tcl flow/mirroring.tcl flow/route_layers.tcl $(SDC_INPUTS)
GLOBAL_ROUTE_INPUTS = $(FLOW_BUILD)/cts.stamp flow/route.tcl flow/route_layers.tcl $(SDC_INPUTS)
ROUTE_INPUTS        = $(FLOW_BUILD)/global_route.stamp flow/route.tcl flow/route_layers.tcl $(SDC_INPUTS)
ECO_INPUTS          = $(FLOW_BUILD)/route.stamp flow/eco.tcl flow/eco_access_pins.txt flow/extract.tcl flow/route_layers.tcl $(SDC_INPUTS)
FINAL_INPUTS        = $(FLOW_BUILD)/eco.stamp flow/finish.tcl $(SDC_INPUTS)

.PHONY: cts global-route route eco final picture

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),$(FLOW_BUILD)/cts.odb,\
	  FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) flow/cts.tcl)
	@grep "^cts:" $(FLOW_BUILD)/logs/cts.log

global-route: cts
	$(call flow_stage,global_route,$(GLOBAL_ROUTE_INPUTS),$(FLOW_BUILD)/global_route.odb,\
	  FLOW_BUILD=$(FLOW_BUILD) ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	@grep "^route:" $(FLOW_BUILD)/logs/global_route.log
	@grep -A11 "GRT-0096" $(FLOW_BUILD)/logs/global_route.log | grep "^Total" | tail -1

# Detailed routing is most of the run, so it takes 11 threads, leaving room for the checks
ROUTE_CORES := 11

route: global-route
	$(call flow_stage,route,$(ROUTE_INPUTS),$(FLOW_BUILD)/route.odb,\
	  FLOW_BUILD=$(FLOW_BUILD) ROUTE_STEP=detail openroad -exit -no_init -threads $(ROUTE_CORES) flow/route.tcl)
	@grep "^route:" $(FLOW_BUILD)/logs/route.log

# Repairs on extracted parasitics, one corner a session (SS setup, FF hold, TT hold), the
# clock's root net guided again on M6 and M7, then the changes routed on the same threads
# as the route stage, so that a rerun gives the same database, then setup again at SS on
# the routed result by threshold-voltage swaps. The route session ends with status 3 when
# the router stops on a pin without access (DRT-1231), and each further try, in a fresh
# session, routes again the nets at every pin named so far; four tries at most.
eco: route
	$(call flow_stage,eco,$(ECO_INPUTS),$(FLOW_BUILD)/eco.odb,\
	  FLOW_BUILD=$(FLOW_BUILD) ECO_STEP=setup $(OPENROAD) flow/eco.tcl && \
	  FLOW_BUILD=$(FLOW_BUILD) ECO_STEP=hold_FF $(OPENROAD) flow/eco.tcl && \
	  FLOW_BUILD=$(FLOW_BUILD) ECO_STEP=hold_TT $(OPENROAD) flow/eco.tcl && \
	  FLOW_BUILD=$(FLOW_BUILD) ECO_STEP=clock_root $(OPENROAD) flow/eco.tcl && \
	  for try in 1 2 3 4; do \
	    FLOW_BUILD=$(FLOW_BUILD) ECO_STEP=route openroad -exit -no_init -threads $(ROUTE_CORES) flow/eco.tcl; \
	    status=$$?; [ $$status -eq 3 ] || break; \
	  done && [ $$status -eq 0 ] && \
	  FLOW_BUILD=$(FLOW_BUILD) ECO_STEP=vt $(OPENROAD) flow/eco.tcl && \
	  FLOW_BUILD=$(FLOW_BUILD) ECO_STEP=vt_apply $(OPENROAD) flow/eco.tcl)
	@grep "^eco:" $(FLOW_BUILD)/logs/eco.log

# The stream reads the DEF, whose LEF paths in the KLayout technology count from the DEF's
# folder. The macros have no layout and stay empty cells.
final: eco
	$(call flow_stage,final,$(FINAL_INPUTS),$(FINAL_DIR)/thistle_dir.gds,\
	  FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) flow/finish.tcl && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL_DIR)/thistle_dir.lyt --reference-dir $(FINAL_DIR) --lef-files $(STREAM_LEFS) && \
	  GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=thistle_dir -rd in_def=$(FINAL_DIR)/thistle_dir.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(FINAL_DIR)/thistle_dir.gds \
	    -rd tech_file=$(FINAL_DIR)/thistle_dir.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@grep "^final:\|ERROR" $(FLOW_BUILD)/logs/final.log

# Layout picture of the final GDS, the one in runs/ is a copy
picture: final
	$(PYTHON_EXE) flow/picture.py $(FINAL_DIR)/thistle_dir.gds $(PLATFORM_DIR)/KLayout/asap7.lyp $(FINAL_DIR)/thistle_dir.png
