include = "signoff/dorado_exc.limits.toml"
design = "designs/dorado_exc.json"

[vars]
chan = "build/flow/results/ihp-sg13g2/dorado_chan/base"

[files]
synth = "build/flow/results/ihp-sg13g2/dorado_exc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dorado_exc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dorado_exc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dorado_exc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dorado_exc/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorado_exc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dorado_exc/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, chains 16 to 21 and their test_mode gates are added by the flow; the RTL ties those outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each top chain and sits where a chain passes between clk_core and clk_axi registers"

# MACROS
[[macro]]
name = "dorado_chan"
lef = "$chan/dorado_chan.lef"
gds = "$chan/6_final.gds"
lib = { slow = "$chan/dorado_chan_slow.lib", typical = "$chan/dorado_chan_typ.lib", fast = "$chan/dorado_chan_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/mbist_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fifo_mask_stuck.patch"
fails = "bench"
