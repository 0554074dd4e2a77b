FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

CHAN_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dorado_chan/config.mk
CHAN_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dorado_chan/base
EXC_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dorado_exc/config.mk
EXC_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dorado_exc/base
STAMPS = $(FLOW_WORK)/stamps

SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CHAN_MODES = flow func mbist shift capture

.PHONY: flow-chan-timing flow-exc-timing flow-chan-gp flow-chan-place flow-chan-abstract flow-exc-place flow-place check-flow check-flow-placed flow-clean

# STAGE RESTARTS
# ORFS follows the SDC_FILE and a few hooks only. A stage whose constraints or hook changed since its database
# was written is run again, and ORFS then rebuilds the stages after it.
define restart_stage
$(STAMPS)/$(1)_$(2).stamp: $(3)
	@mkdir -p $$(@D)
	if [ -f $(4)/$(2).odb ]; then $(5) do-$(2); fi
	@touch $$@
endef
$(eval $(call restart_stage,chan,1_synth,$(wildcard constraints/dorado_chan/*.sdc),$(CHAN_RESULTS),$(CHAN_FLOW)))
$(eval $(call restart_stage,chan,2_1_floorplan,flow/dorado_chan/config.mk flow/scripts/scan_replace.tcl flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl,$(CHAN_RESULTS),$(CHAN_FLOW)))
$(eval $(call restart_stage,chan,3_1_place_gp_skip_io,flow/scripts/scan_stitch.tcl,$(CHAN_RESULTS),$(CHAN_FLOW)))
$(eval $(call restart_stage,chan,3_2_place_iop,flow/scripts/chan_pins.tcl,$(CHAN_RESULTS),$(CHAN_FLOW)))
$(eval $(call restart_stage,chan,3_3_place_gp,flow/scripts/supply_connect.tcl,$(CHAN_RESULTS),$(CHAN_FLOW)))
CHAN_STAMPS = $(STAMPS)/chan_1_synth.stamp $(STAMPS)/chan_2_1_floorplan.stamp $(STAMPS)/chan_3_1_place_gp_skip_io.stamp \
  $(STAMPS)/chan_3_2_place_iop.stamp $(STAMPS)/chan_3_3_place_gp.stamp
$(eval $(call restart_stage,exc,1_synth,$(wildcard constraints/dorado_exc/*.sdc),$(EXC_RESULTS),$(EXC_FLOW)))
$(eval $(call restart_stage,exc,2_1_floorplan,flow/dorado_exc/config.mk flow/scripts/scan_replace.tcl flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl,$(EXC_RESULTS),$(EXC_FLOW)))
$(eval $(call restart_stage,exc,3_1_place_gp_skip_io,flow/scripts/scan_stitch.tcl,$(EXC_RESULTS),$(EXC_FLOW)))
$(eval $(call restart_stage,exc,3_2_place_iop,flow/scripts/exc_pins.tcl,$(EXC_RESULTS),$(EXC_FLOW)))
EXC_STAMPS = $(STAMPS)/exc_1_synth.stamp $(STAMPS)/exc_2_1_floorplan.stamp $(STAMPS)/exc_3_1_place_gp_skip_io.stamp \
  $(STAMPS)/exc_3_2_place_iop.stamp

# PARTITION
flow-chan-gp: $(CHAN_STAMPS)
	$(CHAN_FLOW) $(CHAN_RESULTS)/3_3_place_gp.odb

flow-chan-place: $(CHAN_STAMPS)
	$(CHAN_FLOW) place

# Timing views for the top come from the placed partition, one corner to a session, and only when it has changed.
flow-chan-abstract: flow-chan-place
	if [ ! -f $(CHAN_RESULTS)/dorado_chan.lef -o $(CHAN_RESULTS)/3_place.odb -nt $(CHAN_RESULTS)/dorado_chan.lef ]; then \
	  $(CHAN_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast && \
	  $(CHAN_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow; \
	fi

# TOP
flow-exc-place: flow-chan-abstract $(EXC_STAMPS)
	$(EXC_FLOW) place

flow-place: flow-chan-place flow-exc-place

# CHECKS
check-flow: flow-chan-gp
	for mode in $(CHAN_MODES); do \
	  CHECK_ODB=$(CHAN_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/dorado_chan/$$mode.sdc CHECK_LIBS="$(CHECK_LIBS)" \
	    openroad -no_init -threads 1 -exit flow/checks/check_placed.tcl || exit 1; \
	done
	CHECK_ODB=$(CHAN_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/dorado_chan/config.mk \
	  openroad -no_init -threads 1 -exit flow/checks/check_chan_floorplan.tcl

check-flow-placed: flow-chan-place
	CHECK_ODB=$(CHAN_RESULTS)/3_place.odb CHECK_CONFIG=flow/dorado_chan/config.mk CHECK_LEGAL=1 \
	  openroad -no_init -threads 1 -exit flow/checks/check_chan_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)

# MODE TIMING
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

flow-chan-timing: flow-chan-place
	for mode in func mbist shift capture; do \
	  TIMING_ODB=$(CHAN_RESULTS)/3_place.odb TIMING_SDC=constraints/dorado_chan/$$mode.sdc SLOW_LIBS="$(CHECK_LIBS)" \
	    FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_init -threads 4 -exit flow/scripts/mode_timing.tcl || exit 1; \
	done

flow-exc-timing: flow-exc-place
	for mode in func mbist shift capture; do \
	  TIMING_ODB=$(EXC_RESULTS)/3_place.odb TIMING_SDC=constraints/dorado_exc/$$mode.sdc \
	    SLOW_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHAN_RESULTS)/dorado_chan_slow.lib" \
	    FAST_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHAN_RESULTS)/dorado_chan_fast.lib" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -threads 4 -exit flow/scripts/mode_timing.tcl || exit 1; \
	done
