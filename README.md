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

Figures come from the whole `signoff run` of both levels on the layouts that
commit a299ff2 builds (runs chan-route-3 and exc-route-2 in
`runs/index.rst`). The top's `structure`, `clocks` and `gatesim` checks were
run again with `--only` after that commit's allow and offset entries and its
assertion change. The design is **not signed off**: the partition's run ends
SIGNOFF FAIL, the top's had not finished its DRC, and every item that failed
is listed in `signoff/pending` with its figure. The RTL is frozen at a299ff2 (see
below).

| target | limit | measured | where |
|---|---|---|---|
| output rate (`bench_out_msps`) | at least 48.0 MS/s | 48.004 | bench, workload run |
| MBIST through the TAP (`bench_mbist_cycles`) | under 50,000 cycles | 20,875 | bench, mbist run |
| bench on RTL | every run passes | 12 of 12 runs, both levels | `make bench` |
| gate simulation, synthesized and final netlists | every run from three random starts and all ones | partition 24 of 24; top 24 of 24 after the assertion change (2 of 24 before it) | signoff gatesim |
| mutants caught, top | 85% of 30, 70% of 20 | passed | signoff mutants |
| mutants caught, partition | 85% of 30, 70% of 20 | passed, 6 survivors listed in the run's notes | signoff mutants |
| coverage, lines / branches | 90% / 90% | passed at both levels | signoff coverage, in CI |
| planted faults caught | every one | 3 of 3 | `make faults` |
| setup, every mode and corner | not negative | partition +0.278 ns, top +0.189 ns (slow, func and mbist) | signoff slack |
| hold, every mode and corner | not negative | partition +0.003 ns, top +0.039 ns | signoff slack |
| flat timing across the hierarchy | not negative | shift and capture: setup +2.213 ns, hold +0.005 ns; func and mbist did not run (below) | `make flat-timing` |
| IR drop, MBIST window | 0.6% partition, 1.0% top | 0.20% partition, 0.82% top | signoff ir |
| IR drop, full-load window | the same shares | 0.20% partition (33.5 mW), 0.93% top (162.9 mW with the four partitions) | `make power-load` |
| power, MBIST window | none | partition 30.5 mW, top 142.1 mW with the four partitions | signoff power |
| DRC, LVS, antennas, routing | clean | partition clean; top LVS, antennas and routing clean, DRC not finished (below) | signoff drc, lvs, antenna, routing |
| slew, capacitance, fanout | Liberty limits, fanout 8 | partition: 10 pins over slew, 2 over capacitance; top: 16 over slew, 1 clock buffer with fanout 16 | signoff electrical |
| clock latency and port skew | ports within 500 ps (partition), 3% (top, with macros) | partition 2.10 ns, port skew 0.41 ns; top 5.42 ns, port skew 0.96 ns, with the AXI divider listed as an offset | signoff clocks |
| partition cells | 17,000 planned | 20,866 at synthesis, 24,112 placed and routed | signoff size |
| top cells (`FB_TAPS` = 3) | 16,000 planned, at most 32,000 | 16,059 at synthesis, 23,865 placed and routed | signoff size, `runs/sizing.rst` |
| partition utilization at the final database | 52% | 58.8% | own floorplan check |
| hold buffers | under 10% of cell area | 1.84% partition, 4.39% top | final databases |
| outline | 5:1, channels at most 50 um | 7200 x 1440 um, channels 39.84 um | own top check |
| scan | chains within 10% of the mean, flushed on the final netlist | 21 chains within 1.2%; shift simulation passes on both final netlists | `make scan-shift` |
| four-state reset | no control output unknown after reset | passes on both final netlists | `make xprop` |
| layers | partition to Metal5, top to TopMetal1, TopMetal2 power only | held | signoff routing |

Open, with their figures in `signoff/pending`:

- The top's whole run had not finished when this was written. Its DRC ran
  the deck's extra rule sets on the flat die, and two of them were still
  running after 100 minutes on one core each. Every other check of the top
  had printed its result: `slack`, `clocks` (with the offset entry),
  `structure` (with the allow entries) and `gatesim` (after the assertion
  change) pass, and `electrical`, `levels` and `record` fail.
- The full load (162.9 mW) is the heavier window here, not MBIST (142.1 mW),
  and its drop at the top, 0.93%, is the closer to the 1.0% share. The
  top takes a partition's power only from a whole run's report, so the
  partition's full-load window is a whole run of its own.
- Slew and capacitance. A high-fanout resampler net in the partition and the
  wires from the partitions' outputs into the filter bank at the top are over
  the Liberty limits, and one TCK tree buffer drives 16 sinks.
- The top's forwarded AXI clock. Timing repair cloned the clock mux, so
  `s_axil_aclk` is driven by the clone and the generated clock
  `clk_axi_out` has no path from `clk_axi`. Sign-off times the top
  through it, but the flat run stops on the warning in func and mbist.
- Partition utilization is 58.8% at the final database against 52%.
- `runs/signoff.csv` has not been written, since neither whole run used
  `--record`.
- The 7:4 resampler's 42-tap prototype passes 0 to 3.81 MHz with 2.37 dB of
  ripple and attenuates the interpolation images by only 22.4 dB.
- No bench run reaches TPS symbols 27 to 67, so the hierarchy and code-rate
  fields and the BCH parity are checked by the model's own decode check only.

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
