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

![Routed partition dorado_chan: bank set A along the north, bank set B along the south, the FIFO at the west of the datapath band](runs/dorado_chan_route.png)

The routed partition: bank set A (north, pins facing south), bank set B
(south, pins facing north), the FIFO at the west end of the datapath band
beside the pin channel, with the Metal5 and TopMetal1 straps. The placed
partition and top are in `runs/dorado_chan_place.png` and
`runs/dorado_exc_place.png`.

## Status

Figures come from commit 92a689b and the runs in `runs/index.rst`. The
design is **not signed off**: the partition has been routed to GDS in its own
flow variant, but the top's clock tree and routing and the whole `signoff run`
at both levels are the next work, and `signoff run` has so far been run only
with `--only` and `--early`. Open items are listed in `signoff/pending`.

| target | limit | measured | where |
|---|---|---|---|
| output rate (`bench_out_msps`) | at least 48.0 MS/s | 48.004 | bench, workload run |
| MBIST through the TAP (`bench_mbist_cycles`) | under 50,000 cycles | 20,875 | bench, mbist run |
| bench on RTL | every run passes | 12 of 12 runs, both levels | `make bench` |
| mutants caught, top | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | `make mutants` |
| mutants caught, partition | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | `make mutants` |
| coverage, lines / branches | 90% / 90% | 99.2% / 99.2% (top), 99.1% / 99.2% (partition) | `make coverage` |
| planted faults caught | every one | 3 of 3 (stuck bit, neighbour coupling, stuck write mask) | `make faults` |
| early sign-off, both levels | SIGNOFF PARTIAL | PARTIAL at both | `make early-chan early-exc` |
| partition cells | 17,000 planned | 20,871 at synthesis, 22,963 placed | `runs/sizing.rst` |
| top cells (`FB_TAPS` = 3) | 16,000 planned | 16,059 at synthesis | `runs/sizing.rst` |
| partition utilization | 52% | 52.2% on 1560 x 1260 um | own floorplan check |
| outline | 5:1, channels at most 50 um | 7200 x 1440 um, channels 39.84 um | own top check |
| scan balance | every chain within 10% of the mean | 21 chains within 1.2% (419 to 426 flops) | own checks, scan shift simulation |
| placed setup WNS, slow, func and mbist | no worse than -0.49 ns | partition +0.14 ns, top -0.106 ns | flow, `flow/scripts/mode_timing.tcl` |
| placed setup WNS, slow, shift and capture | no worse than -0.49 ns | partition +3.16 ns, top 0.000 ns | flow |
| partition routed (flow variant `eco`), setup / hold | no worse than 0 | setup WNS +0.222 ns slow (func +0.428), hold +0.151 ns slow and +0.079 ns fast, router DRC 0, antennas 0, overflow 0 | the flow's own reports, `runs/chan_route_2.rst` |
| partition utilization at the final database | 52% | 58.8% of rows after the tree and hold repair (52.6% at placement) | `runs/chan_route_2.rst` |
| hold buffers | under 10% of cell area | 1.23% (partition) | `runs/chan_route_2.rst` |
| top clock tree and routing, IR drop, DRC and LVS decks, whole `signoff run` | as the limits say | not yet run; the top's first tree gives 5.26 ns of latency and -2.68 ns setup | `runs/exc_route_1.rst` |

Known weaknesses, found by reasoning or probes and not yet fixed:

- The 7:4 resampler's 42-tap prototype passes 0 to 3.81 MHz with 2.37 dB of
  ripple and attenuates the interpolation images by only 22.4 dB. A longer
  filter needs more multiplier time per output.
- No bench run reaches TPS symbols 27 to 67, so the hierarchy and code-rate
  fields and the BCH parity are checked by the model's own decode check only
  (three mutants survive there).
- The top's worst placed path runs through the filter bank's partial sums.
- The partition's timing views are written from its placed database, before
  its clock tree, so the top's hold figures are not yet real.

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
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
and the IHP SG13G2 PDK (`PDK_ROOT`), with Python 3 and NumPy for the model.

## Use

| command | what it does |
|---|---|
| `make check` | the CI test: bench and mutants at both levels, the partition flow through global placement, early sign-off and the floorplan check |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | the mutant check of the top bench |
| `make tables cases` | regenerate the RTL tables and the bench vectors from the model |
| `make flow-place` | both levels through detailed placement |
| `make flow-chan-eco flow-chan-views` | the partition through clock tree, routing, hold repair and GDS, and its timing views |
| `make scan-shift xprop` | the scan shift simulation and the four-state reset check on the placed netlists |
