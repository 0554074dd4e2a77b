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

# Release 1.1's final database is the start. Only the resampler's cells, the repair cells that served its old nets
# alone, and the ECO's own cells may be added, removed or moved.
[frozen]
start = "build/start/dorado_chan.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_resampler/*", "rs_eco_*"]
reason = "the ECO replaces the resampler, so its cells and the cells that the ECO adds for it (tree, scan, repair) are new"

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
