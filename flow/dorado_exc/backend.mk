include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PARTITION VIEWS
# The top reads the finished partition's LEF, GDS and views, written one corner a session.
CHAN_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/dorado_chan/eco
export ADDITIONAL_GDS = $(CHAN_RESULTS)/6_final.gds

export BACKEND_ROOT = $(PROJECT_DIR)
export BACKEND_SDC = $(PROJECT_DIR)/constraints/dorado_exc/flow.sdc

# CLOCK TREE
# The trunk from the west pin runs along the corridor to the centre and on to u_chan3, built by hand in equal
# segments of at most TRUNK_SPACING um, each starting at a strong buffer. The builder makes only the trees below
# it, for the top's registers. Each partition pin is then clocked ahead of the top's registers by the mean arrival
# that its slow view gives.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/exc_pre_cts.tcl
export PARTITION_OUTPUT_BUFFER = sg13g2_buf_4
export PARTITION_OUTPUT_REACH = 150
export TRUNK_SPACING = 1000
export TRUNK_RULE = clk_trunk:0.8
# Leaves 150 um across, as in the partition, cut the top's tree from 692 to 453 buffers in trials.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
# Timing repair may not clone gates: a cloned clock cell splits a clock from its definition.
export SKIP_GATE_CLONING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/exc_clock_balance.tcl
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export CHAN_LATENCY_FILE = $(CHAN_RESULTS)/dorado_chan_slow_latency.txt
# Setup is repaired to 0.2 ns after the tree, since release 1.1 holds it to +0.15 ns at sign-off.
export SETUP_SLACK_MARGIN = 0.2
# The repair after the tree removes the series chains of rebuffer cells that repair_timing strings (three or
# more), and the transform sums of u_fb, whose inputs missed setup by up to 1.0 ns after the tree on exc-route-5
# while their outputs kept 1.07 ns or more, are clocked one delay cell (about 0.6 ns at slow) later. A delay cell
# drives two registers, which kept their clock pins at 0.132 ns at slow in a trial on that tree (0.176 ns with four).
export REMOVE_BUFFER_CHAINS = 3
export USEFUL_SKEW_REGS = u_fb/cos_* u_fb/sin_*
export USEFUL_SKEW_CELL = sg13g2_dlygate4sd3_1
export USEFUL_SKEW_FANOUT = 2
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
# The partition's abstract carries no antenna data, so diodes are put beside its pins before routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/partition_antenna_route.tcl
# Repair after global routing works 30% inside the slew and capacitance limits, as in the partition, because
# extracted wires came out up to 1.4 times their global-route estimate.
export CAP_MARGIN = 30
export SLEW_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
