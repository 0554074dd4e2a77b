export DESIGN_NAME = dorado_exc
export DESIGN_NICKNAME = dorado_exc
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# PARTITION
# The hardened partition comes from its own run in the same work area, as a LEF abstract and one Liberty view a corner.
CHAN_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/dorado_chan/base
export ADDITIONAL_LEFS = $(CHAN_RESULTS)/dorado_chan.lef
# The partition's RTL is read with the rest, so its SRAMs need a Liberty view too, only to be left as black boxes.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_LIBS = $(CHAN_RESULTS)/dorado_chan_slow.lib $(SRAM_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHAN_RESULTS)/dorado_chan_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHAN_RESULTS)/dorado_chan_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_LIBS)

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dorado_chan
export SDC_FILE = $(PROJECT_DIR)/constraints/dorado_exc/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9708
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1

# FLOORPLAN
export DIE_AREA = 0 0 7370.1 1474.02
export CORE_AREA = 10.08 11.34 7359.84 1462.86
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
# The TAP and the AXI clock divider are not scanned.
export SCAN_EXCLUDE = u_tap/* u_clocks/clk_half*

# PARTITIONS AND ROWS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/exc_partitions.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_SCRIPTS)/exc_rows.tcl

# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/exc_pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/exc_pins.tcl
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Five chains of about 426 flops keep every chain of the die within 10% of the mean of all 21. The top's own chain
# ends are gated with test_mode here, as the RTL gates the partitions' chains.
export SCAN_CHAIN_BITS = 16 17 18 19 20
export SCAN_OUT_GATE = test_mode
export SCAN_NOT_LAST = *first_stage*
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/exc_release_centre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/exc_place_repair.tcl
