include = "signoff/dorado_exc.limits.toml"
design = "designs/dorado_exc.json"

[vars]
chan = "build/flow/results/ihp-sg13g2/dorado_chan/eco"
chan_report = "build/signoff/dorado_chan/report.json"
power_run = "workload"
power_mode = "func"
power_window = "load"

# The routed top is the repaired database of the variant eco.
[files]
synth = "build/flow/results/ihp-sg13g2/dorado_exc/route/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dorado_exc/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dorado_exc/eco/6_final.gds"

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

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_chan*.rst_n"]
modes = ["func", "mbist"]
reason = "Each partition releases rst_n through its own cell_reset_sync, which is checked at the partition level."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "Released through cell_reset_sync in the core, AXI and TCK domains. The clock divider takes the synchronized core reset."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "Test mode bypasses every reset synchronizer, so rst_n is the tester's reset and is timed as an input of the tester clock."

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 TRST clears the TAP registers directly, without a synchronizer. Its path is bounded by the 9.708 ns maximum delay in the SDC, and the integration notes ask for its release in the low phase of TCK, at least 10 ns before the rising edge, so that no TAP register samples it near an edge."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control", "u_mbist.mbist_done"]
reason = "MBIST start and select enter clk_core through cell_sync, and the controller takes the start edge a cycle later so that select has settled. The SDC bounds the five request paths by half a core period (crossings.sdc, MBIST REQUEST SKEW), so no select bit is caught two core edges after start. Done returns to TCK through u_done_sync."

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail"]
reason = "The fail bits are loaded as done rises and held until the next test. The TAP status passes them only once done has come through u_done_sync."

# POWER
# Full load is the heavier window (163.0 mW against 142.2 mW in MBIST in exc-route-3), so it is the signed-off one.
# The all-macro MBIST window is run with -D power_run=mbist -D power_mode=mbist -D power_window=mbist, and with
# -D chan_report naming the report of the partition's own MBIST run, and held to the same share. The die is fed at
# five TopMetal2 taps per rail, one in the middle of each fifth of its length, on the straps nearest its centre line.
[power]
workload = "test=$power_run"
mode = "$power_mode"
from_ns = "${power_window}_from_ns"
to_ns = "${power_window}_to_ns"
sources.VDD = [["TopMetal2", 737.01, 701.34], ["TopMetal2", 2211.03, 701.34], ["TopMetal2", 3685.05, 701.34],
               ["TopMetal2", 5159.07, 701.34], ["TopMetal2", 6633.09, 701.34]]
sources.VSS = [["TopMetal2", 737.01, 751.34], ["TopMetal2", 2211.03, 751.34], ["TopMetal2", 3685.05, 751.34],
               ["TopMetal2", 5159.07, 751.34], ["TopMetal2", 6633.09, 751.34]]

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

# REGISTER PORT
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[20]", "s_axil_rdata[24]", "s_axil_rdata[25]",
         "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[29]"]
reason = "the port answers OKAY or SLVERR only, so bit 0 of each response is 0, and no register of the map holds these read data bits, which read as 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[13]",
         "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
         "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
         "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[3]"]
reason = "registers are whole words, so the byte offset is not decoded, and no writable register holds these data bits; wstrb[3] enables only bits 31 to 24, which none holds"

# CLOCK OFFSETS
[[timing.offset]]
name = ["u_clocks/clk_half*"]
reason = "the clk_axi divider is clocked ahead of the top's registers by design, so that the AXI registers behind the divider flop and the clock mux meet clk_core's mean arrival; its only port path is the rst_n bypass in test mode"

# MACROS
[[macro]]
name = "dorado_chan"
lef = "$chan/dorado_chan.lef"
gds = "$chan/6_final.gds"
lib = { slow = "$chan/dorado_chan_slow.lib", typical = "$chan/dorado_chan_typ.lib", fast = "$chan/dorado_chan_fast.lib" }
report = "$chan_report"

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

# DRC
# The deck's extra rule sets outlast a whole run on this 10.86 mm2 die, so the whole run leaves them out, as a
# release run does for a block of over 10,000 cells, and runs the main deck in full. make drc-extra runs drc alone
# with them.
[decks]
extra_rules = false
