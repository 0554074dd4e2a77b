include = "signoff/dorado_chan.limits.toml"
design = "designs/dorado_chan.json"
# Release 1.2's partition: release 1.1's final database with the new resampler, run from the ECO's copy of the
# sources (build/eco/src), whose build folder holds the ECO's databases. The all-macro MBIST window runs whole as
# dorado_chan_eco-mbist.
name = "$run_name"

[vars]
run_name = "dorado_chan_eco"
power_run = "workload"
power_mode = "func"
power_window = "load"

# The synthesis is release 1.1's with the patched resampler's modules in place of the old one, against which
# equiv proves the ECO's final netlist; rtl compares that netlist with the patched RTL itself.
[files]
synth = "build/flow/resampler_eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dorado_chan/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dorado_chan/eco/6_final.gds"

# Release 1.1's final database is the start. Only the resampler's cells, the ECO's own cells (which the ECO's stages
# name *rs_eco_*; added cells are no change to placement) and the cells of the start that served the old resampler
# alone may be added, removed or moved. Those last are named one by one, as flow/resampler_eco.mk's check lists them
# (cells_removed.txt): the buffers and delay cells on the old module's nets alone (the swap), the scan-enable and
# reset buffers that the new registers left without loads (the reuse of those trees), a buffer on a scan path
# between old registers (the scan stage), and the clock tree's leaves, branches and clock loads that clocked only
# the old module's registers, whose history now has a gated tree of its own (the clock stage). The 11 diodes that
# went with the old module's nets count as no change here.
[frozen]
start = "build/start/dorado_chan.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_resampler/*", "clkbuf_3_2_0_clk_regs", "clkbuf_4_0_0_clk_regs", "clkbuf_4_4_0_clk_regs",
  "clkbuf_4_5_0_clk_regs", "clkbuf_5_0__f_clk_regs", "clkbuf_5_1__f_clk_regs", "clkbuf_5_2__f_clk_regs",
  "clkbuf_5_8__f_clk_regs", "clkbuf_5_9__f_clk_regs", "clkbuf_5_10__f_clk_regs", "clkbuf_5_11__f_clk_regs",
  "clkbuf_leaf_26_clk_regs", "clkbuf_leaf_27_clk_regs", "clkbuf_leaf_66_clk_regs", "clkbuf_leaf_81_clk_regs",
  "clkbuf_leaf_82_clk_regs", "clkbuf_leaf_85_clk_regs", "clkbuf_leaf_86_clk_regs", "clkbuf_leaf_88_clk_regs",
  "clkbuf_leaf_89_clk_regs", "clkbuf_leaf_90_clk_regs", "clkbuf_leaf_92_clk_regs", "clkbuf_leaf_98_clk_regs",
  "clkbuf_leaf_100_clk_regs", "clkbuf_leaf_101_clk_regs", "clkbuf_leaf_104_clk_regs", "clkbuf_leaf_105_clk_regs",
  "clkbuf_leaf_108_clk_regs", "clkbuf_leaf_118_clk_regs", "clkbuf_leaf_132_clk_regs", "clkbuf_leaf_133_clk_regs",
  "clkbuf_leaf_134_clk_regs", "clkbuf_leaf_135_clk_regs", "clkbuf_leaf_139_clk_regs", "clkbuf_leaf_140_clk_regs",
  "clkbuf_leaf_142_clk_regs", "clkbuf_leaf_143_clk_regs", "clkbuf_leaf_144_clk_regs", "clkbuf_leaf_157_clk_regs",
  "clkbuf_leaf_158_clk_regs", "clkbuf_leaf_161_clk_regs", "clkbuf_leaf_162_clk_regs", "clkload3", "clkload5",
  "clkload10", "clkload12", "clkload15", "clkload25", "hold8020", "hold8082", "hold8134", "hold8139", "hold8152",
  "hold8158", "hold8160", "hold8163", "hold8165", "hold8174", "hold8175", "hold8183", "hold8331", "place5772",
  "place5775", "place5776", "place5779", "place5780", "place5783", "place5790", "place6364", "place6365",
  "place6406", "place6410", "place6425", "place6426", "place6452", "place6478", "place6485", "place6492",
  "place6493", "place7125", "place7126", "place7131", "place7132", "place7133", "place7134", "place7139",
  "place7145", "place7153", "place7158", "place7163", "place7171", "place7181", "place7182", "place7185",
  "place7186", "place7208", "place7218", "place7225", "place7226", "place7230", "place7234", "place7235",
  "place7237", "place7238", "place7239", "place7241", "place7245", "place7249", "place7250", "place7254",
  "place7260", "place7267", "place7272", "place7282", "place7283", "place7326", "place7351", "place7569",
  "place7600", "place7601", "place7603", "place7768", "place7786", "place7787", "place7790", "place7816",
  "place7817", "place7872", "place7873", "place7881", "place7887", "place7890", "place7894", "place7896",
  "place7542"]
reason = "the ECO replaces the resampler: its cells, the cells that the ECO adds for it (tree, scan, repair, diodes) the 134 cells of release 1.1 that served the old resampler alone, and place7542, the buffer on the scan link from u_cell_fifo/read_word[1] to u_bank_a/u_ram1/read_data[29], where the chain now takes a run of new flops, are new or gone"

# RELEASE 1.2 TARGETS
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.15

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dorado_chan/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dorado_chan/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorado_chan/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dorado_chan/capture.sdc"]

# PORT BUDGETS
# Partition ports count the top's part of a path as outside: the north strip above the partition for the cell
# stream and scan_in, and the corridor run to the centre for everything on the south edge.
[[timing.port]]                    # cell stream, 3.9 ns at the top's pin and 0.4 ns across the north strip
name = ["s_cell_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]                    # to and from the top centre through the corridor
name = ["cfg_*", "sync_*", "mbist_*", "smp_*", "stat_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]                    # 40% at the top's scan_in pin and 0.4 ns across the north strip
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.283]

[[timing.port]]
name = ["scan_en", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]                    # every port under the tester
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "Asserted asynchronously and released through u_reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "Test mode bypasses u_reset_sync, so rst_n is the tester's reset and is timed as an input of the tester clock."

# POWER
# Full load is the heavier window (33.5 mW against 30.5 mW in MBIST in chan-route-4), so it is the signed-off one.
# The all-macro MBIST window is a whole run of its own, with -D power_run=mbist -D power_mode=mbist
# -D power_window=mbist -D run_name=dorado_chan-mbist, held to the same share. The top's MBIST window takes the
# partition's power from its report, which must be of a run that read this GDS. The partition is fed at its
# TopMetal1 supply pins.
[power]
workload = "test=$power_run"
mode = "$power_mode"
from_ns = "${power_window}_from_ns"
to_ns = "${power_window}_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch before scan_out, so shift hold into the next level does not rest on clock skew"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
