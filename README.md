# Dorado-EXC

Dorado-EXC is the modulator and channel synthesizer of a four-channel DVB-T
exciter. It takes four 2K-mode cell streams from the FEC block, maps them
with pilots and TPS, runs a 2,048-point IFFT per symbol, adds the cyclic
prefix, resamples each channel to 16 MS/s and places the four channels on the
8 MHz raster with a six-branch polyphase synthesis filter bank, giving one
48 MS/s complex stream to the upconverter. Production test is balanced scan,
March C- memory BIST on the twenty SRAM macros, and an IEEE 1149.1 TAP. It
is built in IHP SG13G2 at 103 MHz as a channel partition (`dorado_chan`,
placed four times) and a top (`dorado_exc`).

![Routed top dorado_exc: the four partitions in a row over the south corridor, the top logic in the centre column](runs/dorado_exc_route.png)

The routed top of run so13, release 1.1's `make signoff` at commit 9cf9fe0: `u_chan0` to
`u_chan3` stand west to east over the south corridor, which carries the
clock trunk and the long top wiring, and the top's own logic fills the
centre column. The routed partition of so13 is in
`runs/dorado_chan_route.png`, each level's clock tree and its clock nets in
`runs/dorado_chan_clock_tree.png`, `runs/dorado_exc_clock_tree.png` and the
`_clock_layout` pictures beside them, all drawn from so13. The placed levels
of the earlier runs chan-route-6 and exc-route-4 are in
`runs/dorado_chan_place.png` and `runs/dorado_exc_place.png`.

## Status

**Since release 1.1.1** (not released): `make signoff` signs off release
1.1.1 and release 1.2's ECO on it together, into one summary whose exit
status covers every level of both. Its steps form a graph that make runs up
to four at a time, so the ECO's function checks go beside the partition's
build, the ECO's layout beside the top's, and each level's sign-off runs as
soon as its layout is built. One `make release-run` from a fresh clone with
an empty build folder, run so16 at commit b882ffe, built both in 3 hours 38
minutes (`runs/signoff_8.rst`): SIGNOFF PASS at both levels for release
1.1.1 (whole runs 28 and 30 checks, release runs 29 and 31, the partition's
MBIST window 28) and for the ECO (29 and 31, 30 and 32, 29), release 1.1's
GDS rebuilt exactly, and every project check passing except the ECO's flat
timing, which misses only the listed clock-spread targets. So the run's exit
status is make's 2 for a failed step. Its figures equal so14's for release
1.1.1 and so15's for the ECO (`runs/signoff_7.rst`), to the last digit of
the record. The same run at commit 7cca016 on a replaced
machine, so17, repeated every verdict and record row in 4 hours 4 minutes
(`runs/signoff_9.rst`).

Each level's GDS also goes through a strict copy of the kit's antenna deck
(`make antenna-gds`, a step of `make signoff`), since sign-off's
`check_antennas` sees neither an SRAM's own metal nor the gates inside a
partition. Release 1.1.1 fails it (below). The ECO's rounds now give
`check_antennas` antenna models of those pins, and run so18, `make
signoff-eco` at commit e5ba7a3 on this session's build, signed off the new
layouts (`runs/signoff_10.rst`): SIGNOFF PASS at both levels, the strict
check passing on the partition and missing two nets of the top's own at
202.0 and 200.2 against 200, which stand in the ECO's pending list
(`runs/antenna_1.rst`).

**Release 1.1.1** (`doc/release_notes.rst`): release 1.1's layouts, with
`scan_en` timed in shift and capture and the MBIST request's five
synchronizer paths bounded by half a core period. One `make signoff` from a
fresh clone, run so14 at commit 69dd13c, exited 0 with all fourteen steps
passing (`runs/signoff_6.rst`): SIGNOFF PASS at both levels in the whole
runs (28 and 30 checks; `lock` reads N/A in a clone without the locked
folder, and `signoff lock` passes in the project), the release runs (29 and
31) and the partition's MBIST window (28), and FLAT PASS. Its GDS of both
levels equal release 1.1's (`make gds-check`), so the pictures below are
so13's, and so are the table's figures except the clock latency and port
skew row, which gives so14's: with `scan_en` timed, shift and capture have
port registers of their own. `scan_en`: setup +2.557 ns and hold
+0.245 ns in flat timing; it settles at every scan flop within 20.415 ns of
the pin at slow. MBIST request paths: worst slack +4.110 ns against 4.854 ns.

**Release 1.1** (`doc/release_notes.rst`), the clock trees of both levels
rebuilt at 103 MHz. One `make signoff` from a fresh clone with an empty
build folder, run so13 at commit 9cf9fe0, built both levels and gave
**SIGNOFF PASS** at both, in all four modes and at the slow, typical and
fast corners, in their whole runs (the partition `dorado_chan` with 29
checks, and the top `dorado_exc` with 31, `levels` included), in the
partition's MBIST window (29) and in their release runs (30 and 32). The
project's own checks on the same layouts pass: floorplan and scan, scan
shift through all 21 chains, the four-state reset check, flat timing with
the release 1.1 clock targets, MBIST through the TAP, and the hand-off check.
All fourteen steps passed (`runs/signoff_5.rst`). The table's figures come
from so13 and are in `runs/signoff.csv`; the clock figures come from its flat
clock report (`make flat-timing`). The RTL is frozen at a299ff2 (see below).
Release 1.0.1 stays buildable from its commit, 2f51c39.

| target | limit | measured | where |
|---|---|---|---|
| output rate (`bench_out_msps`) | at least 48.0 MS/s | 48.004 | bench, workload run |
| MBIST through the TAP (`bench_mbist_cycles`) | under 50,000 cycles | 20,875 on RTL; 20,874 on the final netlists | bench, mbist run; `make mbist-gate` |
| bench on RTL | every run passes | partition 15 of 15, top 16 of 16 | signoff bench |
| gate simulation, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 at both levels | signoff gatesim |
| mutants caught | 85% of 30, 70% of 20 | passed at both levels | signoff mutants |
| coverage, lines / branches | 90% / 90% | passed at both levels | signoff coverage, in CI |
| planted faults caught | every one | 3 of 3 | signoff faults |
| setup, every mode and corner | not negative; release 1.1 target +0.150 ns in func and mbist | partition +0.345 ns, top +0.187 ns (slow, func and mbist) | signoff slack |
| hold, every mode and corner | not negative | partition +0.035 ns, top +0.064 ns (fast) | signoff slack |
| flat timing across the hierarchy | not negative; +0.150 ns setup in func and mbist | setup +0.187 ns (func, mbist) and +2.114 ns (shift, capture) at slow; hold +0.036 ns at fast and +0.066 ns at slow in every mode | `make flat-timing` |
| clock spread at slow, each partition's registers | release 1.1 target 0.40 ns | 0.368 ns | `make flat-timing` |
| clock spread at slow, the top's registers | release 1.1 target 1.00 ns | 0.664 ns | `make flat-timing` |
| every register of the die at slow | release 1.1 targets: latest 5.00 ns, spread 1.20 ns | latest 3.969 ns, spread 0.857 ns | `make flat-timing` |
| the four partition clock pins at slow | release 1.1 target within 0.15 ns | within 0.028 ns (1.984 to 2.012 ns) | `make flat-timing` |
| IR drop, full-load window (signed off) | 0.6% partition, 1.0% top | 0.083% partition (26.44 mW), 0.877% top (132.13 mW with the four partitions) | signoff ir |
| IR drop, MBIST window | the same shares | 0.068% partition (24.16 mW), 0.763% top (114.46 mW with the four partitions) | `make signoff`, MBIST steps |
| full-load power | release 1.1 target: not above 1.0.1's 28.79 mW partition, 144.96 mW top | 26.44 mW partition, 132.13 mW top | signoff power |
| clock network power, full-load window | reported | partition 4.69 of 26.44 mW, the top's own 8.27 of 26.38 mW | `make clock-power` |
| DRC, LVS, antennas, routing | clean | clean at both levels in sign-off; the top's DRC without the deck's extra rule sets, and the GDS of both levels fails the strict antenna check (below) | signoff drc, lvs, antenna, routing; `make antenna-gds` |
| release sign-off | SIGNOFF PASS | partition 30 checks, top 32 | `signoff run --release` in `make signoff` |
| hand-off SDCs | plain SDC, worst slacks in plain `sta` within 5 ps of the whole runs | 16 of 16 sessions, every difference 0.0 ps | `make handoff-check` |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met at both levels | signoff electrical |
| clock slew | 150 ps | partition 93.4 ps, top 89.8 ps | signoff clocks |
| clock latency and port skew | port registers within 3% of the period or 500 ps of the mean, whichever is larger, at a level with macros | partition mean 1.73 ns, port skew 0.203 ns in every mode (at most 0.5 ns in func and mbist, 1.2 ns in shift and capture); top `clk_core` mean 3.43 ns, port skew 0.122 ns in func and mbist (at most 0.5) and 0.545 ns in shift and capture, where `scan_en` makes 2,135 registers port registers (at most 1.2, 3% of the 40 ns test period), `clk_axi` 0.154 ns (at most 0.582); all at slow, so14 | signoff clocks |
| partition cells | 17,000 planned | 20,866 at synthesis, 23,705 routed (+82 antenna diodes) | signoff size, `runs/signoff_5.rst` |
| top cells (`FB_TAPS` = 3) | 16,000 planned, at most 32,000 | 16,058 at synthesis, 21,482 placed, 23,088 routed (+449 antenna diodes) | signoff size, `runs/signoff_5.rst` |
| partition utilization at the final database | 52% within 2 points | 50.9% | own floorplan check |
| hold buffers | under 10% of cell area | 1.73% partition (208 cells), 2.03% top (362 cells) | own floorplan checks |
| outline | 5:1, channels at most 50 um, die-area goals | partition 1560 x 1294.02 um (2.02 mm2), die 7370.1 x 1474.02 um (10.86 mm2), channels 39.84 um | own top check, signoff goals |
| scan | chains within 10% of the mean, flushed on the final netlist | 21 chains within 1.2%; shift simulation passes on the final netlists | `make scan-chains scan-shift` |
| four-state reset | no control output unknown after reset | passes on the final netlists | `make xprop` |
| layers | partition to Metal5, top to TopMetal1, TopMetal2 power only | held | signoff routing |

Against release 1.0.1 the clock trees are shorter and balanced: the latest
register of the die at 3.97 ns against 6.70, the die's spread 0.86 ns
against 2.72, and the top's setup margin +0.187 ns against +0.012. The top
with its partitions takes 132.13 mW against 144.96, and the hold buffers
number 208 against 296 in the partition and 362 against 616 at the top. The
release notes give every figure before and after. The partition has no delay chains
left; its only delay cells clock the SRAMs 0.15 ns ahead of its registers.

Open:

- The GDS of both levels breaks the kit's antenna rule where a net crosses
  a hardened block's edge, which sign-off's `check_antennas` does not see
  (`runs/antenna_1.rst`). The strict antenna check (`make antenna-gds`)
  finds 8 nets over the ratio limit of 200 in the partition, on SRAM inputs
  (worst 244.0 on Metal4), and 12 at the top, the partition's and 4 of its
  own (worst 2628.6 on Metal3, into `u_chan1/mbist_addr[6]`). Release 1.2's
  ECO repairs all but two top nets that cross no block edge (202.0 and
  200.2); release 1.1.1's layouts stay as released. In
  `signoff/pending` as `antenna_gds`, and sign-off's blind spot as the
  `tool:` row `antenna_block_edges`, for which the strict check stands in.
- The top's whole run leaves out the DRC deck's extra rule sets
  (`extra_rules = false`, as a release run does over 10,000 cells). On the
  layout of release 1.0 rebuilt, the four extra parts that sign-off starts
  together held 13 to 20 GB each within ten minutes, and the 48 GB machine
  ended three of them. Two earlier attempts on older layouts ran out of time
  (`runs/drc_extra_1.rst`). The rule sets have not been run on release
  1.1's layout. In `signoff/pending`.
- The 7:4 resampler's 42-tap prototype passes 0 to 3.81 MHz with 2.37 dB of
  ripple and attenuates the interpolation images by only 22.4 dB. In
  `signoff/pending`.
- The top's mutant run reports four survivors and the partition's five
  (the same mutants as in release 1.0.1). None can be reached from the ports
  under the interface document's rules, for the reasons in
  `runs/mutants_2.rst`, and no test was added.
- The top's setup margin rests on the ECO's last check round: the first
  round after the long-wire repeaters reads +0.015 ns, and sizing brings it
  to +0.187 ns (`runs/signoff_5.rst`).

The release 1.1 work, from the causes found in release 1.0.1's trees to
so13, is recorded in `runs/clock_trees_1.rst` to `runs/clock_trees_4.rst`
and `runs/signoff_5.rst`; the plan and targets are in the plan document
(Dorado-EXC plan, Clock tree).

### Work toward release 1.2

Release 1.2 replaces the partition's 7:4 resampler filter as an ECO on
release 1.1 (Dorado-EXC plan, Resampler of release 1.2). The frozen sources
stay as they are, so `make` still builds release 1.1, and the ECO's RTL,
model, table generator and the resampler's own bench are the patch
`eco/resampler.patch`, which `make eco-src` applies to a copy in
`build/eco/src`. The new filter has 98 taps (14 a phase) on five multiplier
lanes sized to their taps.

| figure (release 1.2 target) | release 1.1.1 (release 1.1's layouts) | ECO | where |
|---|---|---|---|
| resampler images, at least 50 dB down | 22.38 dB | 51.27 dB | `make eco-filter` |
| passband ripple, at most 0.2 dB | 2.375 dB | 0.179 dB | `make eco-filter` |
| MER at full load, each channel at least 40 dB | 37.74 to 37.87 dB | 44.13 to 44.86 dB (model) | `make eco-filter` |
| locked bench on the ECO's RTL | passes | partition 15 of 15, top 16 of 16, 48.004 MS/s | `make eco-bench` |
| the resampler's own bench | | 7 of 7 cases, 6 planted faults caught | `make eco-unit` |
| mutants, coverage on the ECO's RTL | pass | pass at both levels, lines and branches over 99.5% | `make eco-mutants eco-coverage` |
| partition utilization at the final database, 52% within 2 points | 50.9% | 53.97% | own floorplan check |
| partition setup, func and mbist at slow, at least +0.15 ns | +0.345 ns | +0.253 ns; hold +0.057 ns | signoff slack, goals |
| top setup, func and mbist at slow, at least +0.15 ns | +0.187 ns | +0.180 ns; hold +0.043 ns | signoff slack, goals |
| partition `[frozen]`: ports, pins, pin order, outline, placement | | passes (except list: the resampler, the 134 cells of release 1.1 that served the old one alone, one scan-link buffer) | signoff frozen |
| top `[frozen]`: ports, pins, pin order, outline, logic, placement | | passes, no exception; 68 cells added beside 9 antenna diodes, none moved, removed or resized | signoff frozen |
| strict antenna check on the GDS, ratio limit 200 | partition 8 nets over (worst 244.0), top 12 (worst 2628.6) | partition passes; top 2 nets of its own over, 202.0 and 200.2, neither across a block edge (listed) | `make antenna-gds` in the copy |
| partition whole, release and MBIST-window runs | SIGNOFF PASS | SIGNOFF PASS (29, 30 and 29 checks) | `signoff run` in the copy |
| top whole and release runs | SIGNOFF PASS | SIGNOFF PASS (31 and 32 checks) | `signoff run` in the copy |
| flat timing, setup func and mbist at slow, at least +0.15 ns; hold | +0.187 ns; hold met | +0.180 ns; hold +0.043 ns (fast), +0.086 ns (slow); shift and capture +1.165 ns (the `scan_en` path below) | `make flat-timing` |
| `scan_en` in flat timing, shift and capture: setup at slow / hold at fast | +2.557 ns at `u_chan3/u_resampler/low_q[17]` / +0.245 ns | +1.165 ns at `u_chan3/u_resampler/history[219]` / +0.244 ns at `u_fb/chain_b_re[133]` | `make flat-timing` |
| `scan_en` settling after the pin, latest scan flop at slow (the tester switches it at most 16 ns into the 40 ns cycle) | 20.415 ns | 21.644 ns, 37.6 ns into the cycle; earliest 0.435 ns at fast | `make flat-timing` |
| `scan_en` in sign-off, shift and capture: endpoints, setup at slow / hold at fast | partition 1,677, +19.895 / +0.348 ns; top 2,134, +2.745 / +0.329 ns | partition 1,846, +18.645 / +0.204 ns; top 2,134, +1.464 / +0.323 ns | signoff slack |
| MBIST request, the five synchronizer paths against 4.854 ns | +4.110 ns at slow, +4.564 ns at fast | the same | signoff slack, `make flat-timing` |
| port skew in shift and capture at slow, at most 1.2 ns | partition 0.203 ns, top 0.545 ns | partition 0.888 ns at `u_resampler/result[20]` (the result registers' scheduled 0.8 ns lag), top 0.542 ns | signoff clocks |
| floorplan and scan, scan shift, four-state reset, MBIST through the TAP | pass | pass (MBIST in 20,874 cycles) | `make floorplan-final scan-shift xprop mbist-gate` in the copy |
| hand-off set in plain `sta`, within 5 ps of the whole runs | 16 of 16 sessions | 16 of 16 sessions | `make handoff` in the copy |
| full-load power, partition / top | 26.44 / 132.13 mW | 25.82 / 129.67 mW | signoff power |
| MBIST-window power, partition / top | 24.16 / 114.46 mW | 23.48 / 111.77 mW; IR drop 0.071% / 0.754% | signoff power, ir |
| IR drop, partition / top, full load | 0.083% / 0.877% | 0.087% / 0.866% | signoff ir |
| clock spread at slow: each partition copy 0.40 ns, the die 1.20 ns (release 1.1 flat targets) | 0.368 / 0.857 ns | missed: 1.740 / 1.761 ns, from the scheduled skew (below); latest register 4.366 ns (5.00), partition pins within 0.022 ns | `make flat-timing` |
| scan chains within 10% of the mean | 1.2% | partition chains within 0.2% | own floorplan check |

Figures of the ECO come from run so18 (`runs/signoff_10.rst`, commit
e5ba7a3), `make signoff-eco` on the ECO's layouts chan-eco-11 (the
partition) and exc-eco-2 (the top), whose rounds give `check_antennas`
antenna models of the SRAMs' and the partitions' input pins
(`runs/antenna_1.rst`). Against so15's layouts (chan-eco-9 and exc-eco-1)
the partition's setup fell from +0.270 to +0.253 ns and its utilization rose
from 53.95% to 53.97%, the top's sign-off setup and hold stayed at +0.180
and +0.043 ns, flat timing's hold at slow went from +0.094 to +0.086 ns, and
no power figure moved by more than 0.04 mW. Release 1.1.1's figures come from so14, and its strict antenna check
from this session's rebuild of its layouts (equal to release 1.1's). The
ECO's weakest `scan_en` path, into the last resampler history register of
`u_chan3`, reaches it 37.6 ns into the 40 ns cycle at slow when the switch
comes 16 ns in, and meets setup there by 1.165 ns.

The layout ECO (`flow/resampler_eco.mk`, `make eco-layout`) swaps the
resampler on release 1.1's final partition database, places, stitches and
clocks the new registers, repairs and routes the changed nets, and runs
release 1.1's ECO rounds on the result through `rs_eco_rounds.tcl`, which
keeps every cell of the start in place, names the ECO's cells `*rs_eco_*`
and gives `check_antennas` antenna models of the SRAMs' inputs, so that the
rounds' antenna repair counts the macros' own metal. The top's stage then
runs release 1.1's rounds on release 1.1's final top with the partition's
new views, the same way, with antenna models of the partitions' inputs: it
added 68 cells (one clock buffer ahead of the top's register branch, since
the partition's registers now arrive 0.14 to 0.17 ns later, and drive
buffers) and 9 antenna diodes.

The multipliers' cycle rests on scheduled clock skew: the select counter
0.74 ns ahead of the registers' mean, the products and accumulators 0.5 ns
and the result 0.8 ns after it. That misses release 1.1's flat-timing
targets on clock spread (each partition copy's registers within 0.40 ns, the
die's within 1.20 ns). Three attempts without the skew missed setup at
global route by 0.23 to 0.36 ns (a one-hot select, a skew held inside the
partition's own window, a registered sample operand), and the last also the
utilization ceiling (55.6%). The miss stands in the ECO's pending list as
`flat_clock_spread`, so the ECO's flat-timing step fails and `make signoff`
exits nonzero while it stands. Not yet made: release notes 1.2, integration
notes and the tag. The findings on release 1.1 that this work asked for are
in `runs/ir_drop_1.rst` (the partition's IR drop) and
`runs/clock_slew_1.rst` (its worst clock slew); the release run writes its
exit status to `build/signoff/make_status` (so16: 2, from the ECO's flat
timing alone).

![Partition after the resampler ECO (chan-eco-11): the new cells and the ECO's own in green in the east half of the band between the bank sets](runs/dorado_chan_eco_route.png)

## RTL freeze

The RTL is frozen at commit a299ff2. Since then an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The
last change before the freeze guarded the cell FIFO's and the mapper's
assertions with their reset, after the top's gate simulation from a random
start failed on them at the first clock edge (`runs/exc_route_2.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review table, integration notes, release notes |
| `model/` | bit-true reference model, the generator of `rtl/dorado_tables_pkg.sv` and of the bench vectors |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its SRAM models, locked with `tests/cases/` and the limits; `signoff lock` compares all three |
| `tests/cases/` | bench scenarios and the vectors generated from them |
| `tests/faults/` | planted faults that the bench must catch |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and the project's own floorplan check |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator,
Yosys with `read_slang`, OpenROAD with its `sta` and OpenROAD-flow-scripts
(`FLOW_HOME`), Icarus Verilog for the gate-level scripts, and the IHP SG13G2
PDK (`PDK_ROOT`), with Python 3 and NumPy for the model. The strict antenna
check needs KLayout and the PDK's KLayout antenna deck. The layout pictures
need ImageMagick.

## Use

| command | what it does |
|---|---|
| `make check eco-check-function` | the CI test: bench, mutants and coverage at both levels, the planted faults, the partition flow through global placement, early sign-off and the floorplan check, the strict antenna check on its three test layouts, then the same function checks on release 1.2's ECO |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | the mutant check of the top bench |
| `make tables cases` | regenerate the RTL tables and the bench vectors from the model |
| `make flow-place` | both levels through detailed placement |
| `make flow-chan-views` | the partition through clock tree, routing, the ECO and GDS, and its timing views, one corner to a session |
| `make flow-exc-eco` | the top through its hand-built clock trunk, routing, the ECO and GDS |
| `make scan-chains` | the scan chain definitions of the partition, the top and the die, as DEF SCANCHAINS and tables in `build/gate` |
| `make scan-shift xprop` | the scan shift simulation through every chain, from those definitions, and the four-state reset check, on the placed netlists or on those that `GATE_CHAN_DESIGN` and `GATE_EXC_DESIGN` name |
| `make mbist-gate` | March C- through the TAP on the top and partition netlists with the kit's SRAM models; about 40 minutes |
| `make floorplan-final` | the floorplan, scan and hold-buffer checks on both final databases |
| `make flat-timing` | flat timing of both levels from the whole sign-off runs' netlists and parasitics, with the clock report, held to the release 1.1 clock and setup targets |
| `make clock-power` | the clock network's share of each level's signed-off full-load power |
| `make clock-pictures` | each level's clock tree and its clock nets as pictures in `runs/`, from the whole sign-off runs |
| `make power-mbist` | the all-macro MBIST power and IR window at both levels; the whole runs sign off the full-load window |
| `make signoff-mbist` | the same two windows as steps with a summary, on levels that are already built and signed off whole |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and an SDC per mode and corner for both levels in `build/handoff`, then `make handoff-check` |
| `make handoff-check` | times the hand-off set alone in plain `sta`, setup at slow and hold at fast in every mode, against the whole runs' worst slacks |
| `make antenna-gds` | the strict antenna check on each level's GDS: a copy of the kit's antenna deck in which a diode or driver protects a gate only from the metal that joins it, with the hardened block pin nearest to each net over the limit; about 6 minutes for the partition and 25 for the top on 4 threads (`ANTENNA_THREADS`) |
| `make antenna-cases` | the same check on three small layouts from `tests/cases/antenna`, of which it must fail two |
| `make drc-extra` | the top's DRC with the deck's extra rule sets, alone, with its own output folder |
| `make signoff` | every level from the checkout to GDS, the whole and release `signoff run` of both, the MBIST windows, the project's own scripts (the strict antenna check on each GDS among them) and the hand-off views, for release 1.1.1 and for release 1.2's ECO on it, as a graph of steps run up to four at a time (`SIGNOFF_STEPS`); it exits 0 only when every step of both passes, takes hours and does not run in CI |
| `make signoff-eco` | the ECO's steps of `make signoff` and the two build steps that they read, with a summary and an exit status of their own: release 1.1's GDS rebuilt exactly, the ECO's function checks, its layout, the whole, release and MBIST-window runs of both levels, the strict antenna check, the gate-level checks, flat timing and the hand-off |
| `make release-run` | `make signoff`, with its exit status written to `build/signoff/make_status` |
| `make eco-src` | the copy of the sources with the ECO's patch in `build/eco/src`, and the vectors that its model writes |
| `make eco-check-function` | the ECO's bench, the resampler's own bench, the filter and MER checks (and their failure on release 1.1's tables), mutants and coverage, in CI |
| `make eco-layout` | release 1.2's partition and top from release 1.1's final databases, in the copy's build folder |
| `make gds-check` | release 1.1's GDS of both levels rebuilt exactly, against `eco/frozen_gds.sha256` |
