# ROUTED LEVELS
# Each level goes from placement to GDS in its own ORFS variant, so the placed base variant that the top and CI
# read is never overwritten.
BACKEND_THREADS ?= 6
BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(BACKEND_THREADS) FLOW_VARIANT=route
CHAN_ROUTE_FLOW = $(BACKEND_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dorado_chan/backend.mk
CHAN_ROUTED = $(FLOW_WORK)/results/ihp-sg13g2/dorado_chan/route
CHAN_ECO_FLOW = $(subst FLOW_VARIANT=route,FLOW_VARIANT=eco,$(CHAN_ROUTE_FLOW))
CHAN_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/dorado_chan/eco
EXC_ROUTE_FLOW = $(BACKEND_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dorado_exc/backend.mk
EXC_ROUTED = $(FLOW_WORK)/results/ihp-sg13g2/dorado_exc/route

.PHONY: flow-chan-route flow-chan-gds flow-chan-eco flow-chan-views flow-exc-route flow-exc-gds flow-chan-picture \
  flow-exc-picture

# PARTITION
flow-chan-route:
	$(CHAN_ROUTE_FLOW) route

flow-chan-gds: flow-chan-route
	$(CHAN_ROUTE_FLOW) finish

# Hold is repaired once more on the router's extraction, and the result is finished in the variant eco.
flow-chan-eco: flow-chan-gds $(CHAN_FINAL)/6_final.gds

$(CHAN_FINAL)/6_final.gds: $(CHAN_ROUTED)/6_final.odb
	mkdir -p $(CHAN_FINAL)
	SLOW_LIBS="$(CHECK_LIBS)" FAST_LIBS="$(FAST_LIBS)" ECO_ODB=$(CHAN_ROUTED)/6_final.odb ECO_SPEF=$(CHAN_ROUTED)/6_final.spef \
	  ECO_SDC=$(CHAN_ROUTED)/6_final.sdc ECO_DIR=$(CHAN_FINAL) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  FASTROUTE_TCL=flow/scripts/fastroute.tcl LAYERS_TCL=flow/scripts/chan_layers_route.tcl \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  openroad -no_init -threads $(BACKEND_THREADS) -exit flow/scripts/chan_hold_eco.tcl
	cp $(CHAN_ROUTED)/6_final.sdc $(CHAN_FINAL)/6_1_fill.sdc
	cp $(CHAN_ROUTED)/6_final.sdc $(CHAN_FINAL)/6_final.sdc
	$(CHAN_ECO_FLOW) do-6_report do-gds

# One openroad session a corner, from the finished database and its own extraction. The library takes its corner's
# name, because the top loads two views of the partition at once and drops a second library of one name.
VIEW_LIBS_slow = $(CHECK_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
VIEW_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

flow-chan-views: flow-chan-eco
	$(foreach corner,slow typ fast,VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	  VIEW_ODB=$(CHAN_FINAL)/6_final.odb VIEW_SDC=$(CHAN_FINAL)/6_final.sdc VIEW_DIR=$(CHAN_FINAL) \
	  VIEW_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	  openroad -no_init -threads 4 -exit flow/scripts/chan_views.tcl &&) true

# TOP
flow-exc-route: flow-chan-views
	$(EXC_ROUTE_FLOW) route

flow-exc-gds: flow-exc-route
	$(EXC_ROUTE_FLOW) finish

# ROUTED PICTURES
# The routed level is drawn offscreen with every net, and cut to 32 colours to stay small.
ROUTE_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads 1 flow/scripts/route_picture.tcl

flow-chan-picture: flow-chan-eco
	PICTURE_ODB=$(CHAN_FINAL)/6_final.odb PICTURE_PNG=$(FLOW_WORK)/dorado_chan_route.png PICTURE_WIDTH=1400 $(ROUTE_PICTURE)
	convert $(FLOW_WORK)/dorado_chan_route.png -colors 32 PNG8:runs/dorado_chan_route.png

flow-exc-picture: flow-exc-gds
	PICTURE_ODB=$(EXC_ROUTED)/6_final.odb PICTURE_PNG=$(FLOW_WORK)/dorado_exc_route.png PICTURE_WIDTH=2400 $(ROUTE_PICTURE)
	convert $(FLOW_WORK)/dorado_exc_route.png -colors 32 PNG8:runs/dorado_exc_route.png
