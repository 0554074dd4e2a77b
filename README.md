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

The routed top: `u_chan0` to `u_chan3` stand west to east over the
south corridor, which carries the clock trunk and the long top wiring, and
the top's own logic fills the centre column. The routed partition is in
`runs/dorado_chan_route.png`, and the placed levels in
`runs/dorado_chan_place.png` and `runs/dorado_exc_place.png`.

## Status

Figures come from the whole `signoff run` of both levels, with `--record`,
on the layouts that commit ff7adf4 builds (runs chan-route-4 and
exc-route-3 in `runs/index.rst`; their figures are in `runs/signoff.csv`).
Both runs end **SIGNOFF OPEN**: the design is **not signed off**. The
partition is open on `electrical`, and the top on `electrical`, `clocks` and
`levels`; every open item is listed in `signoff/pending` with its figure.
The top's DRC ran the kit's main deck in full but not its extra rule sets
(below). The RTL is frozen at a299ff2 (see below).

| target | limit | measured | where |
|---|---|---|---|
| output rate (`bench_out_msps`) | at least 48.0 MS/s | 48.004 | bench, workload run |
| MBIST through the TAP (`bench_mbist_cycles`) | under 50,000 cycles | 20,875 | bench, mbist run |
| bench on RTL | every run passes | partition 15 of 15, top 16 of 16 | signoff bench |
| gate simulation, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 at both levels | signoff gatesim |
| mutants caught | 85% of 30, 70% of 20 | passed at both levels | signoff mutants |
| coverage, lines / branches | 90% / 90% | passed at both levels | signoff coverage, in CI |
| planted faults caught | every one | 3 of 3 | signoff faults |
| setup, every mode and corner | not negative | partition +0.280 ns, top +0.215 ns | signoff slack |
| hold, every mode and corner | not negative | partition +0.018 ns, top +0.031 ns | signoff slack |
| flat timing across the hierarchy | not negative | setup +0.215 ns (func, mbist) and +1.400 ns (shift, capture) at slow; hold at fast -0.003 ns (func, mbist) and -0.001 ns (shift, capture), one endpoint (below) | `make flat-timing` |
| IR drop, MBIST window | 0.6% partition, 1.0% top | 0.20% partition, 0.85% top | signoff ir |
| IR drop, full-load window | the same shares | 0.19% partition (33.5 mW), 0.97% top (163.0 mW with the four partitions) | `make power-load` |
| power, MBIST window | none | partition 30.5 mW, top 142.2 mW with the four partitions | signoff power |
| DRC, LVS, antennas, routing | clean | clean at both levels; the top's DRC without the deck's extra rule sets (below) | signoff drc, lvs, antenna, routing |
| slew, capacitance, fanout | Liberty limits, fanout 8 | partition: 5 SRAM inputs over slew, 1 pin over capacitance; top: 39 pins over slew, 61 over capacitance, fanout met | signoff electrical |
| clock slew | 150 ps | partition met; top 199.9 ps at four AXI output registers | signoff clocks |
| clock latency and port skew | ports within 500 ps (partition), 3% (top, with macros) | partition 2.10 ns, port skew 0.44 ns; top 6.37 ns, port skew 1.03 ns, with the AXI divider listed as an offset | signoff clocks |
| partition cells | 17,000 planned | 20,866 at synthesis, 24,139 placed and routed | signoff size |
| top cells (`FB_TAPS` = 3) | 16,000 planned, at most 32,000 | 16,058 at synthesis, 23,723 placed and routed | signoff size, `runs/sizing.rst` |
| partition utilization at the final database | 52% | 58.9% | own floorplan check |
| hold buffers | under 10% of cell area | 1.20% partition, 2.02% top | final databases |
| outline | 5:1, channels at most 50 um | 7200 x 1440 um, channels 39.84 um | own top check |
| scan | chains within 10% of the mean, flushed on the final netlist | 21 chains within 1.2%; shift simulation passes on both final netlists | `make scan-shift` |
| four-state reset | no control output unknown after reset | passes on both final netlists | `make xprop` |
| layers | partition to Metal5, top to TopMetal1, TopMetal2 power only | held | signoff routing |

Open, with their figures in `signoff/pending`:

- Slew and capacitance at the top. The ECO's `repair_design` works against
  limits tightened by a tenth and judges the wires of the repeaters that it
  inserts by estimate; those repeaters (`wire17446`, `u_fb/wire17506`) drive
  up to 446 fF once routed. In the partition, five SRAM inputs are over
  their 0.595 ns slew limit behind a `sg13g2_o21ai_1`, which has no stronger
  size, and one ECO repeater drives 334 fF.
- Clock slew of 199.9 ps at four AXI output registers near the west edge,
  which hang with the `s_axil_aclk` port buffer from the buffer that stands
  in for the tree builder's clone of the AXI clock mux.
- `levels` at the top, because the partition's run is OPEN, not PASS.
- Flat timing misses hold at fast by 3 ps (func, mbist) and 1 ps (shift,
  capture), at the scan input of `u_fb/frame_value[105]`. The top's own run
  passes that path through the partition's views.
- The top's whole run leaves out the DRC deck's extra rule sets
  (`extra_rules = false`, as a release run does over 10,000 cells). Run with
  them on the previous top layout, the main deck and four of their six
  parts were clean, and the two parts holding the latch-up rule LU.c and the
  rules not split out had not finished at the 180-minute time-out of one
  deck run, which ended that run in error.
- Partition utilization is 58.9% at the final database against 52%.
- The 7:4 resampler's 42-tap prototype passes 0 to 3.81 MHz with 2.37 dB of
  ripple and attenuates the interpolation images by only 22.4 dB.
- No bench run reaches TPS symbols 27 to 67, so the hierarchy and code-rate
  fields and the BCH parity are checked by the model's own decode check only.
- `make signoff` has not been run end to end. Its build targets rebuilt
  both levels from synthesis to GDS for chan-route-4 and exc-route-3, with
  the top started again from its clock tree after each change of its
  hooks, and each later step was run by its own command.

## RTL freeze

The RTL is frozen at commit a299ff2. Since then an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The
last change before the freeze guarded the cell FIFO's and the mapper's
assertions with their reset, after the top's gate simulation from a random
start failed on them at the first clock edge (`runs/exc_route_2.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review table, integration notes |
| `model/` | bit-true reference model, the generator of `rtl/dorado_tables_pkg.sv` and of the bench vectors |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, its SRAM models and the list of open bench items |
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
| `make scan-shift xprop` | the scan shift simulation and the four-state reset check, on the placed netlists or on those that `GATE_CHAN_DESIGN` and `GATE_EXC_DESIGN` name |
| `make flat-timing` | flat timing of both levels from the whole sign-off runs' netlists and parasitics, with the clock report |
| `make power-load` | the full-load power and IR window at both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and mode SDCs of both levels in `build/handoff` |
| `make signoff` | every level from the checkout to GDS, the whole `signoff run` of both, and the project's own scripts; it takes hours and does not run in CI |
