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

The routed top of run exc-route-8, whose layout exc-route-11 repeats: `u_chan0` to `u_chan3` stand west to
east over the south corridor, which carries the clock trunk and the long top
wiring, and the top's own logic fills the centre column. The routed
partition of chan-route-6, whose layout chan-route-8 and chan-route-11 repeat exactly, is in
`runs/dorado_chan_route.png`, and the placed levels of chan-route-6 and
exc-route-4 in `runs/dorado_chan_place.png` and `runs/dorado_exc_place.png`.

## Status

**Release 1.0.1** (`doc/release_notes.rst`, commit 2f51c39). One `make
signoff` from a fresh clone with an empty build folder, run signoff-6 at
commit 100331e, built both levels and gave **SIGNOFF PASS** at both, in all
four modes and at the slow, typical and fast corners, in their whole runs
(the partition `dorado_chan`, run chan-route-11, with 29 checks, and the top
`dorado_exc`, run exc-route-11, with 31, `levels` included), in the
partition's MBIST window (29) and in their release runs (30 and 32). The
top's MBIST window counted each partition at that window's 26.35 mW. The
project's own checks on the same layouts pass: floorplan and scan, scan
shift through all 21 chains, the four-state reset check, flat timing, MBIST
through the TAP, and the hand-off check, in which plain `sta` on the
hand-off views gives the whole runs' worst slacks. `make` exited 0 with
every step passing (`runs/signoff_4.rst`). The layouts are those of release
1.0, with equal GDS digests, and the top's setup margin is 12 ps at slow.
The table's figures come from signoff-6 and are in `runs/signoff.csv`. The
RTL is frozen at a299ff2 (see below).

| target | limit | measured | where |
|---|---|---|---|
| output rate (`bench_out_msps`) | at least 48.0 MS/s | 48.004 | bench, workload run |
| MBIST through the TAP (`bench_mbist_cycles`) | under 50,000 cycles | 20,875 on RTL; 20,874 on the final netlists | bench, mbist run; `make mbist-gate` |
| bench on RTL | every run passes | partition 15 of 15, top 16 of 16 | signoff bench |
| gate simulation, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 at both levels | signoff gatesim |
| mutants caught | 85% of 30, 70% of 20 | passed at both levels | signoff mutants |
| coverage, lines / branches | 90% / 90% | passed at both levels | signoff coverage, in CI |
| planted faults caught | every one | 3 of 3 | signoff faults |
| setup, every mode and corner | not negative | partition +0.055 ns, top +0.012 ns (slow, func and mbist) | signoff slack |
| hold, every mode and corner | not negative | partition +0.045 ns, top +0.075 ns | signoff slack |
| flat timing across the hierarchy | not negative | setup +0.012 ns (func, mbist) and +1.473 ns (shift, capture) at slow; hold +0.046 ns at fast in every mode | `make flat-timing` |
| IR drop, full-load window (signed off) | 0.6% partition, 1.0% top | 0.27% partition (28.8 mW), 0.92% top (145.0 mW with the four partitions) | signoff ir |
| IR drop, MBIST window | the same shares | 0.25% partition (26.35 mW), 0.79% top (126.15 mW with the four partitions) | `make signoff`, MBIST steps |
| DRC, LVS, antennas, routing | clean | clean at both levels; the top's DRC without the deck's extra rule sets (below) | signoff drc, lvs, antenna, routing |
| release sign-off | SIGNOFF PASS | partition 30 checks, top 32 | `signoff run --release` in `make signoff` |
| hand-off SDCs | plain SDC, worst slacks in plain `sta` within 5 ps of the whole runs | 16 of 16 sessions, every difference 0.0 ps | `make handoff-check` |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met at both levels | signoff electrical |
| clock slew | 150 ps | partition 45 ps, top 107 ps | signoff clocks |
| clock latency and port skew | ports within 500 ps (top 3% with macros) | partition 2.24 ns, port skew 0.42 ns; top 6.42 ns, port skew met with the AXI divider listed as an offset | signoff clocks |
| partition cells | 17,000 planned | 20,866 at synthesis, 24,090 placed and routed | signoff size |
| top cells (`FB_TAPS` = 3) | 16,000 planned, at most 32,000 | 16,058 at synthesis, 24,087 placed and routed | signoff size, `runs/sizing.rst` |
| partition utilization at the final database | 52% within 2 points | 51.8% | own floorplan check |
| hold buffers | under 10% of cell area | 1.53% partition, 3.05% top | own floorplan checks |
| outline | 5:1, channels at most 50 um, die-area goals | partition 1560 x 1294.02 um (2.02 mm2), die 7370.1 x 1474.02 um (10.86 mm2), channels 39.84 um | own top check, signoff goals |
| scan | chains within 10% of the mean, flushed on the final netlist | 21 chains within 1.2%; shift simulation passes on the final netlists | `make scan-chains scan-shift` |
| four-state reset | no control output unknown after reset | passes on the final netlists | `make xprop` |
| layers | partition to Metal5, top to TopMetal1, TopMetal2 power only | held | signoff routing |

The top's setup closed in three steps, each recorded in `runs/exc_route_6.rst`:
the rebuffer chains that timing repair strings after the tree are removed,
the transform sums of `u_fb` are clocked one delay cell later, and the ECO's
extract-and-check rounds size cells until the extraction meets setup.

Open:

- The top's whole run leaves out the DRC deck's extra rule sets
  (`extra_rules = false`, as a release run does over 10,000 cells). On the
  released layout rebuilt, the four extra parts that sign-off starts
  together held 13 to 20 GB each within ten minutes, and the 48 GB machine
  ended three of them. Two earlier attempts on older layouts ran out of time
  (`runs/drc_extra_1.rst`). In `signoff/pending`.
- The 7:4 resampler's 42-tap prototype passes 0 to 3.81 MHz with 2.37 dB of
  ripple and attenuates the interpolation images by only 22.4 dB. In
  `signoff/pending`.
- Nine mutants survive the bench (five in the partition's run, four in the
  top's). None can be reached from the ports under the interface document's
  rules, for the reasons in `runs/mutants_2.rst`, and no test was added.

## Work toward release 1.1

Release 1.1 rebuilds the clock trees of both levels and turns what they save
into setup margin. Its plan and targets are in the plan document
(Dorado-EXC plan, Clock tree), and the causes found in the trees of release
1.0.1 in `runs/clock_trees_1.rst`. The flow on main carries the new trees:
an H-shaped trunk at the top that gives the four partition pins the same
wire and buffers, and in the partition leaves 150 um across, no delay
chains, SRAMs clocked 0.15 ns ahead by delay cells of their own and the west
column on a tree of its own. `make flat-timing` now holds the release 1.1
targets, so `make signoff` at main fails its flat timing step until they are
met; release 1.0.1 stays buildable from its commit.

The first partition built with them, run chan-route-12 (`runs/clock_trees_2.rst`),
passes every check of a whole sign-off run but the comparison with release
1.0.1's recorded figures, since it was not recorded: setup +0.464 ns against
+0.055, hold +0.050 ns, 26.46 mW against 28.79 (4.73 mW of it in the clock
network, against 7.04), IR drop 0.078%, and a mean insertion delay of 1.73 ns
against 2.24. Its clock pins still spread by 0.84 ns, over the 0.40 ns target,
because of one register that the ECO moved onto the SRAM tree and end latches
aimed 0.25 ns ahead of the mean; both are fixed in the scripts (65d76ec,
660877a) but not yet built. The top's new trunk was built once as a trial on
the old partition views (exc-route-12t): the four partition pins arrive
within 0.013 ns of each other at 2.0 ns, against 0.19 ns at 2.55 to 2.74, and
the core registers' latest arrival is 4.79 ns. Its ECO stopped in detailed
routing on a net of the trunk run to the AXI clone, and its AXI registers
came out 0.9 ns ahead of the core's, because the tree step balances them on
the wire estimate and the ECO does not balance them again.

Two runs of `make signoff` at 29c8a6b (so8 and so9, `runs/clock_trees_3.rst`)
built the partition with the new trees and signed it off whole (so9: setup
+0.345 ns, hold +0.035 ns, 26.44 mW), and both stopped in the top's tree
step on the AXI clock's balance. so10 at 6e1e1cf stopped there again, on a
buffer that made the divider's clock earlier; 99412fa lets the step go on
past one such round (`runs/clock_trees_4.rst`).

so11, `make signoff` from a fresh clone at 99412fa, is the first run to
build the top with the new trees and run its sign-off. Every step passes but the
top's whole and release runs, which fail `electrical` on two configuration
nets to `u_chan0` (455 fF on a 1.0 mm piece, at most 300 fF), so `make`
exited 2. Its flat clock report meets every release 1.1 target:

| target at slow (`make flat-timing`, so11) | bound | release 1.0.1 | so11 |
|---|---|---|---|
| each partition's register spread | 0.40 ns | 0.77 ns | 0.368 ns |
| the top's register spread, useful-skew cells included | 1.00 ns | 2.34 ns | 0.869 ns |
| latest register of the die | 5.00 ns | 6.70 ns | 3.901 ns |
| die register spread | 1.20 ns | 2.72 ns | 0.911 ns |
| four partition clock pins | within 0.15 ns | 0.19 ns | 0.139 ns |
| setup, func and mbist: partition / top / flat | +0.150 ns | +0.055 / +0.012 / +0.012 ns | +0.345 / +0.260 / +0.260 ns |
| hold, worst: partition / top / flat | 0 | +0.045 / +0.075 / +0.046 ns | +0.035 / +0.048 / +0.036 ns |
| full-load power: partition / top with partitions | 28.79 / 144.96 mW | 28.79 / 144.96 mW | 26.44 / 132.07 mW |
| clock network power: partition / top's own | reported | 7.04 / 10.50 mW | 4.69 / 8.24 mW |

The partition's Liberty view now gives a mean insertion delay of 1.425 ns at
slow, against 2.24 ns. Hold-buffer counts, routed cells and the rebuffer
cells of `u_fb` before and after are in the record. The top's electrical
miss is repaired by repeaters in the top's ECO (a163ef3); a trial of it,
exc-route-13t, passed `electrical` and then failed the 150 ps clock slew
limit at one AXI register, 158 ps on a leaf spanning 640 um. 9feb588 builds
the clone branch's leaves by distance; its trial, exc-route-13u, has 89.6 ps
of worst clock slew and setup +0.193 ns, and fails the AXI port skew by
0.08 ns (0.664 ns, at most 0.582) on the three registers of that branch.
3d69882 balances those leaves in the ECO; on that top, exc-route-13v,
`electrical`, `clocks` and `slack` pass (setup +0.187 ns, hold +0.064 ns,
AXI port skew 0.154 ns), and the other checks were not run. The next step
is one `make signoff` from a fresh clone at main. The clock-tree pictures in
`runs/dorado_chan_clock_tree.png`, `runs/dorado_exc_clock_tree.png` and the
`_clock_layout` pictures beside them are so11's. No release 1.1 is signed
off, and the table above still gives release 1.0.1.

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
PDK (`PDK_ROOT`), with Python 3 and NumPy for the model. The layout pictures
need ImageMagick.

## Use

| command | what it does |
|---|---|
| `make check` | the CI test: bench, mutants and coverage at both levels, the planted faults, the partition flow through global placement, early sign-off and the floorplan check |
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
| `make power-mbist` | the all-macro MBIST power and IR window at both levels; the whole runs sign off the full-load window |
| `make signoff-mbist` | the same two windows as steps with a summary, on levels that are already built and signed off whole |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and an SDC per mode and corner for both levels in `build/handoff`, then `make handoff-check` |
| `make handoff-check` | times the hand-off set alone in plain `sta`, setup at slow and hold at fast in every mode, against the whole runs' worst slacks |
| `make drc-extra` | the top's DRC with the deck's extra rule sets, alone, with its own output folder |
| `make signoff` | every level from the checkout to GDS, the whole and release `signoff run` of both, the MBIST windows, the project's own scripts and the hand-off views; it exits 0 only when every step passes, takes hours and does not run in CI |
