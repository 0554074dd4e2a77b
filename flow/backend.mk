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
EXC_ECO_FLOW = $(subst FLOW_VARIANT=route,FLOW_VARIANT=eco,$(EXC_ROUTE_FLOW))
EXC_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/dorado_exc/eco
EXC_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHAN_FINAL)/dorado_chan_slow.lib
EXC_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHAN_FINAL)/dorado_chan_fast.lib

.PHONY: flow-chan-route flow-chan-gds flow-chan-eco flow-chan-views flow-exc-route flow-exc-gds flow-exc-eco flow-chan-picture \
  flow-exc-picture

# PARTITION
# The variant starts from a copy of the placed base variant, taken again when the placement's key changes. A change
# to the backend settings or hooks removes the variant's stages from the clock tree on.
CHAN_ROUTE_INPUTS = flow/dorado_chan/backend.mk $(addprefix flow/scripts/,repair_cts.tcl clock_gates.tcl late_leaves.tcl timing_moves.tcl chan_layers_route.tcl)
CHAN_STAGE_DIRS = results logs reports objects

flow-chan-route: flow-chan-place
	@seed=$$(cat $(KEYS)/chan_place); \
	if [ "$$seed" != "$$(cat $(KEYS)/chan_route_seed 2>/dev/null)" ]; then \
	  for dir in $(CHAN_STAGE_DIRS); do \
	    rm -rf $(FLOW_WORK)/$$dir/ihp-sg13g2/dorado_chan/route; \
	    [ ! -d $(FLOW_WORK)/$$dir/ihp-sg13g2/dorado_chan/base ] || \
	      cp -a $(FLOW_WORK)/$$dir/ihp-sg13g2/dorado_chan/base $(FLOW_WORK)/$$dir/ihp-sg13g2/dorado_chan/route; \
	  done; \
	  rm -f $(CHAN_ROUTED)/dorado_chan*.lef $(CHAN_ROUTED)/dorado_chan*.lib $(KEYS)/chan_route; \
	  echo $$seed > $(KEYS)/chan_route_seed; \
	fi; \
	key=$$( { echo $$seed; cat $(CHAN_ROUTE_INPUTS); } | sha1sum | cut -c1-40 ); \
	if [ "$$key" != "$$(cat $(KEYS)/chan_route 2>/dev/null)" ]; then \
	  rm -f $(CHAN_ROUTED)/4_* $(CHAN_ROUTED)/5_* $(CHAN_ROUTED)/6_*; rm -rf $(CHAN_FINAL); \
	fi; \
	echo $$key > $(KEYS)/chan_route.next
	$(CHAN_ROUTE_FLOW) route
	mv $(KEYS)/chan_route.next $(KEYS)/chan_route

flow-chan-gds: flow-chan-route
	$(CHAN_ROUTE_FLOW) finish

# The routed database is repaired once more on its own extraction, one corner a session, and finished in the
# variant eco: clock sinks and chain end latches, slew and capacitance, then hold at slow and at fast. Each
# session routes its own edits.
ECO_SETTINGS = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
  ECO_CLOCK=clk_core ECO_HOLD_MARGIN=0.05 FASTROUTE_TCL=flow/scripts/fastroute.tcl MIN_ROUTING_LAYER=Metal2 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" ECO_DESIGN_MARGIN=30 ECO_CHECK_SETUP_MARGIN=0.25 ECO_SETUP_TARGET=0.15 ECO_SRAM_LEAD=$(ECO_SRAM_LEAD_$(3)) ECO_REROUTE_RULE=$(ECO_REROUTE_RULE_$(3)) ECO_REPEATER_SPACING=$(ECO_REPEATER_SPACING_$(3)) CHAN_LATENCY_FILE=$(CHAN_FINAL)/dorado_chan_slow_latency.txt
ECO_REPAIR = openroad -no_init -threads $(BACKEND_THREADS) -exit flow/scripts/eco_repair.tcl

# The partition's SRAMs lead its registers by the tree step's SRAM_CLOCK_LEAD.
ECO_SRAM_LEAD_dorado_chan = 0.15

# The top's trunk nets, which carry the wide rule of TRUNK_RULE, are routed again whole in each ECO session.
ECO_REROUTE_RULE_dorado_exc = clk_trunk

# A top net over the limits whose loads lie together far from its driver gets a repeater every 400 um, which keeps
# each piece under 0.3 pF at slow on the corridor's wiring. The partition's nets are left to repair_design.
ECO_REPEATER_SPACING_dorado_exc = 400

# After the repairs the database is extracted and checked again at slow, and any pin over the slew or capacitance
# limits is repaired and routed once more, for at most three rounds. At the top a round also repairs setup, and
# ends only when the extraction meets it.
ECO_CHECK_ROUNDS = 1 2 3

# $(1) routed results, $(2) ECO results, $(3) level, $(4) slow libraries, $(5) fast libraries, $(6) top layer,
# $(7) layer script for global routing, $(8) fixes at slow, $(9) fixes of the check rounds
define eco_stage
	mkdir -p $(2)
	$(ECO_SETTINGS) ECO_CORNER=slow ECO_LIBS="$(4)" ECO_ODB=$(1)/6_final.odb ECO_EXTRACT=1 ECO_SPEF=$(2)/eco.spef \
	  $(ECO_REPAIR)
	$(ECO_SETTINGS) ECO_CORNER=slow ECO_LIBS="$(4)" ECO_ODB=$(1)/6_final.odb ECO_OUT=$(2)/eco_slow.odb ECO_EXTRACT=0 \
	  ECO_SPEF=$(2)/eco.spef ECO_SDC=constraints/$(3)/flow.sdc ECO_FIXES="$(8)" ECO_DIR=$(2) ECO_FILL=0 \
	  MAX_ROUTING_LAYER=$(6) LAYERS_TCL=$(7) $(ECO_REPAIR)
	$(ECO_SETTINGS) ECO_CORNER=fast ECO_LIBS="$(5)" ECO_ODB=$(2)/eco_slow.odb ECO_OUT=$(2)/6_1_fill.odb ECO_EXTRACT=0 \
	  ECO_SPEF=$(2)/eco.spef ECO_SDC=constraints/$(3)/flow.sdc ECO_FIXES="hold" ECO_DIR=$(2) ECO_FILL=1 \
	  MAX_ROUTING_LAYER=$(6) LAYERS_TCL=$(7) $(ECO_REPAIR)
	ECO_ODB=$(2)/6_1_fill.odb openroad -no_init -exit flow/scripts/eco_names.tcl
	rm -f $(2)/eco_clean
	for round in $(ECO_CHECK_ROUNDS); do \
	  $(ECO_SETTINGS) ECO_CORNER=slow ECO_LIBS="$(4)" ECO_ODB=$(2)/6_1_fill.odb ECO_EXTRACT=1 ECO_SPEF=$(2)/check.spef \
	    $(ECO_REPAIR) && \
	  $(ECO_SETTINGS) ECO_CORNER=slow ECO_LIBS="$(4)" ECO_ODB=$(2)/6_1_fill.odb ECO_OUT=$(2)/6_1_fill.odb ECO_EXTRACT=0 \
	    ECO_SPEF=$(2)/check.spef ECO_SDC=constraints/$(3)/flow.sdc ECO_FIXES="$(9)" ECO_DIR=$(2) ECO_FILL=1 \
	    ECO_CLEAN=$(2)/eco_clean MAX_ROUTING_LAYER=$(6) LAYERS_TCL=$(7) $(ECO_REPAIR) || exit 1; \
	  [ ! -f $(2)/eco_clean ] || break; \
	  ECO_ODB=$(2)/6_1_fill.odb openroad -no_init -exit flow/scripts/eco_names.tcl || exit 1; \
	done; \
	[ -f $(2)/eco_clean ] || echo "ECO: pins over the slew or capacitance limits, or setup missed, after rounds $(ECO_CHECK_ROUNDS)"
	cp $(1)/6_final.sdc $(2)/6_1_fill.sdc
	cp $(1)/6_final.sdc $(2)/6_final.sdc
endef

flow-chan-eco: flow-chan-gds $(CHAN_FINAL)/6_final.gds

$(CHAN_FINAL)/6_final.gds: $(CHAN_ROUTED)/6_final.odb $(addprefix flow/scripts/,eco_repair.tcl eco_names.tcl corner_spef.tcl)
	$(call eco_stage,$(CHAN_ROUTED),$(CHAN_FINAL),dorado_chan,$(CHECK_LIBS),$(FAST_LIBS),Metal5,flow/scripts/chan_layers_route.tcl,clock latch design setup hold,electrical)
	$(CHAN_ECO_FLOW) do-6_report do-gds

# One openroad session a corner, from the finished database and its own extraction. The library takes its corner's
# name, because the top loads two views of the partition at once and drops a second library of one name.
VIEW_LIBS_slow = $(CHECK_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
VIEW_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

flow-chan-views: flow-chan-eco $(CHAN_FINAL)/dorado_chan_fast.lib

$(CHAN_FINAL)/dorado_chan_fast.lib: $(CHAN_FINAL)/6_final.gds flow/scripts/chan_views.tcl flow/scripts/corner_spef.tcl
	$(foreach corner,slow typ fast,VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	  VIEW_ODB=$(CHAN_FINAL)/6_final.odb VIEW_SDC=$(CHAN_FINAL)/6_final.sdc VIEW_DIR=$(CHAN_FINAL) \
	  VIEW_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	  openroad -no_init -threads 4 -exit flow/scripts/chan_views.tcl &&) true

# TOP
flow-exc-route: flow-chan-views
	$(EXC_ROUTE_FLOW) route

flow-exc-gds: flow-exc-route
	$(EXC_ROUTE_FLOW) finish

flow-exc-eco: flow-exc-gds $(EXC_FINAL)/6_final.gds

$(EXC_FINAL)/6_final.gds: $(EXC_ROUTED)/6_final.odb $(addprefix flow/scripts/,eco_repair.tcl eco_names.tcl corner_spef.tcl)
	$(call eco_stage,$(EXC_ROUTED),$(EXC_FINAL),dorado_exc,$(EXC_SLOW_LIBS),$(EXC_FAST_LIBS),TopMetal1,,clock latch design setup hold,electrical setup)
	$(EXC_ECO_FLOW) do-6_report do-gds

# ROUTED PICTURES
# The routed level is drawn offscreen with every net, and cut to 32 colours to stay small.
ROUTE_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads 1 flow/scripts/route_picture.tcl

flow-chan-picture: flow-chan-eco
	PICTURE_ODB=$(CHAN_FINAL)/6_final.odb PICTURE_PNG=$(FLOW_WORK)/dorado_chan_route.png PICTURE_WIDTH=1400 $(ROUTE_PICTURE)
	convert $(FLOW_WORK)/dorado_chan_route.png -colors 32 PNG8:runs/dorado_chan_route.png

flow-exc-picture: flow-exc-eco
	PICTURE_ODB=$(EXC_FINAL)/6_final.odb PICTURE_PNG=$(FLOW_WORK)/dorado_exc_route.png PICTURE_WIDTH=2400 $(ROUTE_PICTURE)
	convert $(FLOW_WORK)/dorado_exc_route.png -colors 32 PNG8:runs/dorado_exc_route.png
