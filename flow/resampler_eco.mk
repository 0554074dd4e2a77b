# RESAMPLER ECO
# The channel partition's resampler (u_resampler, chan_resampler) is swapped for the patched one on the routed,
# final database of the frozen design. Each stage reads the database of the stage before and writes its own, so a
# stage can be run again alone. The fragment reads the variables of flow/flow.mk and flow/backend.mk, so it is
# included after them.
RS_ECO_INPUT ?= $(CHAN_FINAL)
RS_ECO_SOURCE ?= rtl
RS_ECO_OUT ?= $(FLOW_WORK)/resampler_eco
RS_ECO_BASE_SYNTH ?= $(CHAN_RESULTS)/1_2_yosys.v
RS_ECO_THREADS ?= 8

# The ECO's own flow work folder holds its databases as the frozen flow lays out the partition's, so its final
# database is the variant eco of that folder.
RS_ECO_VARIANT ?= eco
RS_ECO_WORK ?= $(FLOW_WORK)
RS_ECO_RESULTS = $(RS_ECO_WORK)/results/ihp-sg13g2/dorado_chan/$(RS_ECO_VARIANT)
RS_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(RS_ECO_WORK) \
  NUM_CORES=$(RS_ECO_THREADS) FLOW_VARIANT=$(RS_ECO_VARIANT) DESIGN_CONFIG=$(CURDIR)/flow/dorado_chan/backend.mk
RS_ECO_OPENROAD = openroad -no_init -threads $(RS_ECO_THREADS) -exit
RS_ECO_SCRIPTS = flow/scripts
RS_ECO_ORIGINAL = $(RS_ECO_OUT)/original.txt
RS_ECO_SPEF = $(RS_ECO_OUT)/start.spef
RS_ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# The tree, repair and fill settings are the partition backend's own, read from its configuration.
rs_eco_backend = $(shell sed -n 's/^export $(1) = //p' flow/dorado_chan/backend.mk)

.PHONY: rs-eco-synth rs-eco-swap rs-eco-place rs-eco-scan rs-eco-clock rs-eco-repair rs-eco-groute rs-eco-judge rs-eco-route \
  rs-eco-final rs-eco-views rs-eco-check rs-eco

# SYNTHESIS
# The patched source is copied under the output folder, with the hash of every file, and synthesized with the
# partition's own configuration. The new module's cells go to a Tcl list for the swap, and the cells and area of
# the old and new module at synthesis, before scan, to resampler_synth.txt.
RS_ECO_RTL = $(RS_ECO_OUT)/rtl
RS_ECO_VERILOG = $(RS_ECO_RTL)/dorado_tables_pkg.sv \
  $(patsubst $(RS_ECO_SOURCE)/%,$(RS_ECO_RTL)/%,$(wildcard $(addprefix $(RS_ECO_SOURCE)/,cell_*.sv sram_*.sv chan_*.sv))) \
  $(RS_ECO_RTL)/dorado_chan.sv
RS_ECO_LEF = $(RS_ECO_PLATFORM)/lef/sg13g2_stdcell.lef

RS_ECO_CELLS = $(RS_ECO_OUT)/resampler_cells.tcl

# Booth multipliers, with the flow's own adder map. The partition's five lanes took 7,600 um2 less so at
# synthesis (97,016 against 104,629 um2 without buffers), which the 54% ceiling needs. Only the new module's cells
# go into the database. The sign-off's synthesis is release 1.1's netlist with the new module's modules spliced in
# (rs_eco_synth.py), so that equivalence compares the unchanged modules with their own mapping.
RS_ECO_SYNTH_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

rs-eco-synth: $(RS_ECO_CELLS)

$(RS_ECO_CELLS): $(wildcard $(RS_ECO_SOURCE)/*.sv) $(RS_ECO_SCRIPTS)/rs_eco_netlist.py
	rm -rf $(RS_ECO_RTL) && mkdir -p $(RS_ECO_RTL)
	cp $(RS_ECO_SOURCE)/*.sv $(RS_ECO_RTL)/
	cd $(RS_ECO_RTL) && sha1sum *.sv > ../rtl.sha1
	rm -rf $(RS_ECO_WORK)/{results,logs,reports,objects}/ihp-sg13g2/dorado_chan/$(RS_ECO_VARIANT)
	$(RS_ECO_FLOW) VERILOG_FILES="$(RS_ECO_VERILOG)" SYNTH_OPERATIONS_ARGS="$(RS_ECO_SYNTH_ARGS)" synth
	python3 $(RS_ECO_SCRIPTS)/rs_eco_synth.py --base $(RS_ECO_BASE_SYNTH) --patched $(RS_ECO_RESULTS)/1_2_yosys.v \
	  --out $(RS_ECO_OUT)/1_2_yosys.v
	{ echo "release 1.1: $(RS_ECO_BASE_SYNTH)"; \
	  python3 $(RS_ECO_SCRIPTS)/rs_eco_netlist.py stats --netlist $(RS_ECO_BASE_SYNTH) --lef $(RS_ECO_LEF); \
	  echo "patched: $(RS_ECO_RESULTS)/1_2_yosys.v"; \
	  python3 $(RS_ECO_SCRIPTS)/rs_eco_netlist.py stats --netlist $(RS_ECO_RESULTS)/1_2_yosys.v --lef $(RS_ECO_LEF); \
	} > $(RS_ECO_OUT)/resampler_synth.txt
	python3 $(RS_ECO_SCRIPTS)/rs_eco_netlist.py export --netlist $(RS_ECO_RESULTS)/1_2_yosys.v --out $@

# NETLIST SWAP
RS_ECO_COMMON = $(RS_ECO_SCRIPTS)/rs_eco_common.tcl $(RS_ECO_SCRIPTS)/corner_spef.tcl

rs-eco-swap: $(RS_ECO_OUT)/7_1_swap.odb

$(RS_ECO_OUT)/7_1_swap.odb: $(RS_ECO_CELLS) $(RS_ECO_INPUT)/6_final.odb $(RS_ECO_SCRIPTS)/rs_eco_swap.tcl $(RS_ECO_COMMON)
	ECO_ODB=$(RS_ECO_INPUT)/6_final.odb ECO_CELLS=$(RS_ECO_CELLS) ECO_INSTANCE=u_resampler \
	  ECO_ORIGINAL=$(RS_ECO_ORIGINAL) ECO_OUT=$@ SCAN_NOT_LAST='*first_stage*' ECO_SLOTS=$(RS_ECO_OUT)/slots.txt \
	  $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_swap.tcl
	cp $(RS_ECO_INPUT)/6_final.spef $(RS_ECO_SPEF)

# PLACEMENT
# A density of 0.8 with a site of padding on each side left room for the repair buffers: at 0.9 without padding
# the repair rounds did not converge.
RS_ECO_PLACE_DENSITY ?= 0.8
RS_ECO_PLACE_PADDING ?= 1

rs-eco-place: $(RS_ECO_OUT)/7_2_place.odb

$(RS_ECO_OUT)/7_2_place.odb: $(RS_ECO_OUT)/7_1_swap.odb $(RS_ECO_SCRIPTS)/rs_eco_place.tcl $(RS_ECO_SCRIPTS)/rs_eco_reuse.tcl $(RS_ECO_SCRIPTS)/rs_eco_picture.tcl $(RS_ECO_COMMON)
	ECO_ODB=$< ECO_OUT=$@ ECO_ORIGINAL=$(RS_ECO_ORIGINAL) \
	  ECO_INSTANCE=u_resampler ECO_PLACE_DENSITY=$(RS_ECO_PLACE_DENSITY) ECO_PLACE_PADDING=$(RS_ECO_PLACE_PADDING) \
	  ECO_PLACE_MAX_FANOUT=50 ECO_PLACE_HOLD_BOUNDARY=1 $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_place.tcl
	# The new flops take the places on the scan-enable and reset trees that the old ones left, which saved about
	# 1,000 um2 of new fanout buffers in a trial (1057 pins moved, 30 buffers freed).
	ECO_ODB=$@ ECO_OUT=$@ ECO_SLOTS=$(RS_ECO_OUT)/slots.txt ECO_INSTANCE=u_resampler ECO_REUSE_REACH=150 \
	  $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_reuse.tcl
	# The utilization target holds at the final database (rs-eco-check), so this report of the placed cells
	# does not stop the flow.
	CHECK_ODB=$(RS_ECO_OUT)/7_2_place.odb CHECK_CONFIG=flow/dorado_chan/config.mk CHECK_LEGAL=1 \
	  openroad -no_init -threads 1 -exit flow/checks/check_chan_floorplan.tcl > $(RS_ECO_OUT)/7_2_place_check.txt || true
	PICTURE_ODB=$(RS_ECO_OUT)/7_2_place.odb PICTURE_MARK='u_resampler/*' PICTURE_ORIGINAL=$(RS_ECO_ORIGINAL) \
	  PICTURE_PNG=$(RS_ECO_OUT)/7_2_place.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -threads 1 $(RS_ECO_SCRIPTS)/rs_eco_picture.tcl

# SCAN
rs-eco-scan: $(RS_ECO_OUT)/7_3_scan.odb

$(RS_ECO_OUT)/7_3_scan.odb: $(RS_ECO_OUT)/7_2_place.odb $(RS_ECO_SCRIPTS)/rs_eco_scan.tcl $(RS_ECO_COMMON)
	ECO_ODB=$< ECO_OUT=$@ SCAN_NOT_LAST='*first_stage*' \
	  $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_scan.tcl

# CLOCK
rs-eco-clock: $(RS_ECO_OUT)/7_4_clock.odb

# The history's clock gate goes 0.3 ns ahead of the registers' mean, and the lanes' sample-select counter 0.9 ns
# ahead, which took the worst multiplier path's placement slack from +0.17 to +0.19 ns and its global-route
# estimate from -0.72 to -0.55 ns in trials; their hold paths to the multipliers are repaired.
# The lanes' product registers and the accumulators are clocked 0.5 ns after the mean, and the result 0.8 ns, so
# that the multipliers' cycle gets the time that the accumulation does not need (record Resampler ECO on the
# partition, second round). The tree builder builds the gated history tree of sg13g2_buf_4: with the late groups
# still under it as well, that took 628 um2 off its sg13g2_buf_8 trees (chan-eco-7f against chan-eco-7e).
RS_ECO_LATE_GROUPS ?= u_resampler/g_lane*lane_product*,u_resampler/accumulator* 0.5 u_resampler/result* 0.8
RS_ECO_TREE_BUF_LIST ?= sg13g2_buf_4
RS_ECO_CLOCK_LEADS = ECO_GATE_LEAD=0.3 ECO_EARLY_REGS='u_resampler/multiply_cycle*' ECO_EARLY_LEAD=0.9 \
  ECO_LATE_GROUPS='$(RS_ECO_LATE_GROUPS)' ECO_TREE_BUF_LIST='$(RS_ECO_TREE_BUF_LIST)'

$(RS_ECO_OUT)/7_4_clock.odb: $(RS_ECO_OUT)/7_3_scan.odb $(RS_ECO_SCRIPTS)/rs_eco_clock.tcl $(RS_ECO_COMMON)
	ECO_LIBS="$(CHECK_LIBS)" ECO_ODB=$< ECO_OUT=$@ $(RS_ECO_CLOCK_LEADS) \
	  ECO_SDC=$(RS_ECO_INPUT)/6_final.sdc PLATFORM_DIR=$(RS_ECO_PLATFORM) ECO_INSTANCE=u_resampler \
	  ECO_CLOCK_GATE=u_resampler/u_history_gate/u_gate ECO_LEAF_REACH=$(call rs_eco_backend,CTS_CLUSTER_DIAMETER) \
	  CTS_BUF_LIST="$(call rs_eco_backend,CTS_BUF_LIST)" CTS_CLUSTER_SIZE=$(call rs_eco_backend,CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(call rs_eco_backend,CTS_CLUSTER_DIAMETER) \
	  CTS_BUF_DISTANCE=$(call rs_eco_backend,CTS_BUF_DISTANCE) $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_clock.tcl

# REPAIR
# One corner a session: slew, capacitance, fanout, setup and hold at slow, then hold at fast, with the margins of
# the partition's backend settings.
# Setup is repaired to 0.5 ns at the placement estimate, against the backend's 0.2 ns: the multipliers' paths read
# about 0.6 ns worse at the global-route estimate, and came out there at -0.14 ns with 0.3 ns (chan-eco-7g) and
# -0.09 ns with 0.5 ns (chan-eco-7h), for 51 um2 more.
RS_ECO_SETUP_MARGIN ?= 0.5
# The platform's list of cells that the flow does not use holds in the repair too.
RS_ECO_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
RS_ECO_REPAIR_SETTINGS = ECO_ORIGINAL=$(RS_ECO_ORIGINAL) ECO_ROOT=$(CURDIR) ECO_SDC=constraints/dorado_chan/flow.sdc ECO_DONT_USE="$(RS_ECO_DONT_USE)" \
  PLATFORM_DIR=$(RS_ECO_PLATFORM) CAP_MARGIN=$(call rs_eco_backend,CAP_MARGIN) SLEW_MARGIN=$(call rs_eco_backend,SLEW_MARGIN) SETUP_SLACK_MARGIN=$(RS_ECO_SETUP_MARGIN) \
  HOLD_SLACK_MARGIN=$(call rs_eco_backend,HOLD_SLACK_MARGIN)

rs-eco-repair: $(RS_ECO_OUT)/7_5_repair.odb

$(RS_ECO_OUT)/7_5_repair.odb: $(RS_ECO_OUT)/7_4_clock.odb $(RS_ECO_SCRIPTS)/rs_eco_repair.tcl $(RS_ECO_COMMON)
	ECO_CORNER=slow ECO_LIBS="$(CHECK_LIBS)" ECO_ODB=$(RS_ECO_OUT)/7_4_clock.odb ECO_OUT=$(RS_ECO_OUT)/7_5_repair_slow.odb \
	  ECO_FIXES="design setup hold" ECO_REPAIR_ROUNDS=4 $(RS_ECO_REPAIR_SETTINGS) \
	  $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_repair.tcl
	ECO_CORNER=fast ECO_LIBS="$(FAST_LIBS)" ECO_ODB=$(RS_ECO_OUT)/7_5_repair_slow.odb ECO_OUT=$@ \
	  ECO_FIXES="hold" ECO_REPAIR_ROUNDS=2 $(RS_ECO_REPAIR_SETTINGS) \
	  $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_repair.tcl

# GLOBAL ROUTE
# The changed nets are routed globally over the wires of the others, with the partition's layer settings.
RS_ECO_ROUTE_SETTINGS = ECO_ORIGINAL=$(RS_ECO_ORIGINAL) FASTROUTE_TCL=$(RS_ECO_SCRIPTS)/fastroute.tcl \
  LAYERS_TCL=$(RS_ECO_SCRIPTS)/chan_layers_route.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

rs-eco-groute: $(RS_ECO_OUT)/7_6_grt.odb

$(RS_ECO_OUT)/7_6_grt.odb: $(RS_ECO_OUT)/7_5_repair.odb $(RS_ECO_SCRIPTS)/rs_eco_groute.tcl $(RS_ECO_COMMON)
	set -o pipefail; ECO_ODB=$< ECO_OUT=$@ $(RS_ECO_ROUTE_SETTINGS) \
	  $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_groute.tcl | tee $(RS_ECO_OUT)/7_6_grt.log

# JUDGE
# Setup and hold in every mode at slow and fast, one corner and mode a session, on placement and on global-route
# estimates of the changed nets with the start's extraction for the rest.
RS_ECO_JUDGE = $(RS_ECO_OUT)/judge
TIMING_LIBS_slow = $(CHECK_LIBS)
TIMING_LIBS_fast = $(FAST_LIBS)

rs-eco-judge: $(RS_ECO_JUDGE)/summary.txt

$(RS_ECO_JUDGE)/summary.txt: $(RS_ECO_OUT)/7_6_grt.odb $(RS_ECO_SCRIPTS)/rs_eco_timing.tcl
	mkdir -p $(RS_ECO_JUDGE)
	$(foreach estimate,placement global_routing,$(foreach corner,slow fast,$(foreach mode,func mbist shift capture, \
	  TIMING_ODB=$(RS_ECO_OUT)/$(if $(filter placement,$(estimate)),7_5_repair,7_6_grt).odb \
	  TIMING_PARASITICS=$(estimate) TIMING_CORNER=$(corner) TIMING_MODE=$(mode) TIMING_LIBS="$(TIMING_LIBS_$(corner))" \
	  TIMING_SPEF=$(RS_ECO_SPEF) ECO_ORIGINAL=$(RS_ECO_ORIGINAL) TIMING_ROOT=$(CURDIR) PLATFORM_DIR=$(RS_ECO_PLATFORM) \
	  $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_timing.tcl > $(RS_ECO_JUDGE)/$(estimate)_$(corner)_$(mode).log &&))) true
	{ grep -h "^TIMING\|^CLOCK" $(RS_ECO_JUDGE)/*.log; grep -A7 "Final congestion report" $(RS_ECO_OUT)/7_6_grt.log; } > $@
	cat $@

# DETAILED ROUTE
rs-eco-route: $(RS_ECO_OUT)/7_7_route.odb

$(RS_ECO_OUT)/7_7_route.odb: $(RS_ECO_OUT)/7_6_grt.odb $(RS_ECO_SCRIPTS)/rs_eco_route.tcl $(RS_ECO_SCRIPTS)/rs_eco_antennas.tcl $(RS_ECO_COMMON)
	set -o pipefail; ECO_LIBS="$(CHECK_LIBS)" ECO_ODB=$< ECO_OUT=$@ ECO_DIR=$(RS_ECO_OUT) \
	  ECO_ANTENNA_ROUNDS=$(call rs_eco_backend,MAX_REPAIR_ANTENNAS_ITER_DRT) FILL_CELLS="$(call rs_eco_backend,FILL_CELLS)" \
	  $(RS_ECO_ROUTE_SETTINGS) $(RS_ECO_OPENROAD) $(RS_ECO_SCRIPTS)/rs_eco_route.tcl | tee $(RS_ECO_OUT)/7_7_route.log

# FINAL DATABASE
# Release 1.1's ECO rounds on the routed result, as the partition's own ECO runs them, then the report and GDS of
# the ORFS variant that holds the result.
RS_ECO_ROUTED = $(RS_ECO_OUT)/routed
# Without the rounds' clock fix, which moves register clock pins from branch nets to leaves and so undid the
# select counter's lead: sign-off setup -0.378 ns against -1.192 ns with it, on chan-eco-6.
RS_ECO_FIXES ?= latch design setup hold
# The check rounds also size cells for setup on each extraction, as the top's do: without it chan-eco-7l ended at
# +0.120 ns, which sign-off read too, against the target of +0.15 ns; with it chan-eco-7m reached +0.274 ns in two
# rounds, and sign-off read the same.
RS_ECO_CHECK_FIXES ?= electrical setup

# The final stage and the views end in stamps of their own: in the ECO's copy the results folder is the frozen
# flow's CHAN_FINAL, whose own rules would otherwise add release 1.1's routed database as a prerequisite.
RS_ECO_FINAL = $(RS_ECO_OUT)/final.done
RS_ECO_VIEWS = $(RS_ECO_OUT)/views.done

rs-eco-final: $(RS_ECO_FINAL)

# Each session of the rounds runs through rs_eco_rounds.tcl, which holds the start's cells away from the new logic,
# keeps the start's diodes out of repair_antennas' names and names the ECO's new cells rs_eco_*.
$(RS_ECO_FINAL): ECO_REPAIR = ECO_ORIGINAL=$(RS_ECO_ORIGINAL) ECO_INSTANCE=u_resampler \
  openroad -no_init -threads $(BACKEND_THREADS) -exit $(RS_ECO_SCRIPTS)/rs_eco_rounds.tcl

$(RS_ECO_FINAL): $(RS_ECO_OUT)/7_7_route.odb $(addprefix flow/scripts/,eco_repair.tcl eco_names.tcl corner_spef.tcl rs_eco_rounds.tcl rs_eco_names.tcl rs_eco_block_antennas.tcl) $(RS_ECO_COMMON)
	mkdir -p $(RS_ECO_ROUTED)
	ECO_ODB=$< ECO_OUT=$(RS_ECO_ROUTED)/6_final.odb ECO_ORIGINAL=$(RS_ECO_ORIGINAL) ECO_INSTANCE=u_resampler \
	  openroad -no_init -threads 1 -exit $(RS_ECO_SCRIPTS)/rs_eco_names.tcl
	cp $(RS_ECO_INPUT)/6_final.sdc $(RS_ECO_ROUTED)/6_final.sdc
	$(call eco_stage,$(RS_ECO_ROUTED),$(RS_ECO_RESULTS),dorado_chan,$(CHECK_LIBS),$(FAST_LIBS),Metal5,flow/scripts/chan_layers_route.tcl,$(RS_ECO_FIXES),$(RS_ECO_CHECK_FIXES))
	$(RS_ECO_FLOW) do-6_report do-gds
	touch $@

# TIMING VIEWS
# One corner a session: with several corners loaded, the fast view would get the slow corner's clock-to-output.
rs-eco-views: $(RS_ECO_VIEWS)

$(RS_ECO_VIEWS): $(RS_ECO_FINAL) flow/scripts/chan_views.tcl
	$(foreach corner,slow typ fast,VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	  VIEW_ODB=$(RS_ECO_RESULTS)/6_final.odb VIEW_SDC=$(RS_ECO_RESULTS)/6_final.sdc VIEW_DIR=$(RS_ECO_RESULTS) \
	  VIEW_RULES=$(RS_ECO_PLATFORM)/IHP_rcx_patterns.rules openroad -no_init -threads 4 -exit flow/scripts/chan_views.tcl &&) true
	touch $@

# CHECKS
# The cells added, removed, resized and moved against the start (cells_*.txt, for the sign-off's [frozen]
# exceptions), the floorplan and scan check on the final database, and a picture of the final placement with the
# new cells marked.
rs-eco-check: $(RS_ECO_VIEWS)
	ECO_ODB=$(RS_ECO_RESULTS)/6_final.odb ECO_ORIGINAL=$(RS_ECO_ORIGINAL) ECO_INSTANCE=u_resampler ECO_DIR=$(RS_ECO_OUT) \
	  openroad -no_init -threads 1 -exit $(RS_ECO_SCRIPTS)/rs_eco_changes.tcl
	# A failure here does not stop the build, since the sign-off's floorplan step runs the same check on this
	# database and fails on it there.
	CHECK_ODB=$(RS_ECO_RESULTS)/6_final.odb CHECK_CONFIG=flow/dorado_chan/config.mk CHECK_LEGAL=1 \
	  openroad -no_init -threads 1 -exit flow/checks/check_chan_floorplan.tcl > $(RS_ECO_OUT)/6_final_check.txt || true
	cat $(RS_ECO_OUT)/6_final_check.txt
	PICTURE_ODB=$(RS_ECO_RESULTS)/6_final.odb PICTURE_MARK='u_resampler/*' PICTURE_ORIGINAL=$(RS_ECO_ORIGINAL) \
	  PICTURE_PNG=$(RS_ECO_OUT)/6_final.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -threads 1 $(RS_ECO_SCRIPTS)/rs_eco_picture.tcl

rs-eco: rs-eco-judge rs-eco-check

# THE TOP
# Release 1.1's final top database, repaired by release 1.1's ECO rounds against the partition's new views, as the
# top's own ECO stage ran them on its routed database: clock balance against the partition's new mean latency,
# latches, slew and capacitance, setup and hold at slow, hold at fast, then the check rounds on each extraction.
# The rounds run through rs_eco_rounds.tcl, which keeps every cell of the start in place and names the cells that
# they add rs_eco_*. The ORFS variant of the top's final folder then takes its report and GDS, merged with the
# partition's new GDS.
RS_ECO_EXC_START ?= build/start/dorado_exc
RS_ECO_EXC_OUT = $(RS_ECO_OUT)/exc
RS_ECO_EXC_ORIGINAL = $(RS_ECO_EXC_OUT)/original.txt
RS_ECO_EXC_FINAL = $(RS_ECO_EXC_OUT)/final.done
RS_ECO_EXC_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(RS_ECO_WORK) \
  NUM_CORES=$(RS_ECO_THREADS) FLOW_VARIANT=$(RS_ECO_VARIANT) DESIGN_CONFIG=$(CURDIR)/flow/dorado_exc/backend.mk

.PHONY: rs-eco-exc
rs-eco-exc: $(RS_ECO_EXC_FINAL)

# The partition's input ports, with the gate area that each drives inside and the ratio of the metal inside, for the
# rounds' antenna models of the partition's pins (rs_eco_block_antennas.tcl).
RS_ECO_PORT_ANTENNAS = $(RS_ECO_EXC_OUT)/dorado_chan_ports.txt
RS_ECO_LEFS = $(RS_ECO_PLATFORM)/lef/sg13g2_tech.lef $(RS_ECO_LEF) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

$(RS_ECO_EXC_FINAL): ECO_REPAIR = ECO_ORIGINAL=$(RS_ECO_EXC_ORIGINAL) ECO_INSTANCE= ECO_BLOCK_ANTENNAS="dorado_chan $(RS_ECO_PORT_ANTENNAS)" \
  openroad -no_init -threads $(BACKEND_THREADS) -exit $(RS_ECO_SCRIPTS)/rs_eco_rounds.tcl

$(RS_ECO_EXC_FINAL): $(RS_ECO_VIEWS) $(RS_ECO_EXC_START)/6_final.odb $(addprefix flow/scripts/,eco_repair.tcl eco_names.tcl corner_spef.tcl rs_eco_rounds.tcl rs_eco_snapshot.tcl rs_eco_block_antennas.tcl rs_eco_port_antennas.py) $(RS_ECO_COMMON)
	mkdir -p $(RS_ECO_EXC_OUT)
	python3 $(RS_ECO_SCRIPTS)/rs_eco_port_antennas.py --def $(RS_ECO_RESULTS)/6_final.def --lef $(RS_ECO_LEFS) \
	  --out $(RS_ECO_PORT_ANTENNAS)
	ECO_ODB=$(RS_ECO_EXC_START)/6_final.odb ECO_ORIGINAL=$(RS_ECO_EXC_ORIGINAL) \
	  openroad -no_init -threads 1 -exit $(RS_ECO_SCRIPTS)/rs_eco_snapshot.tcl
	rm -rf $(EXC_FINAL)
	$(call eco_stage,$(RS_ECO_EXC_START),$(EXC_FINAL),dorado_exc,$(EXC_SLOW_LIBS),$(EXC_FAST_LIBS),TopMetal1,,clock latch design setup hold,electrical setup)
	$(RS_ECO_EXC_FLOW) do-6_report do-gds
	touch $@

