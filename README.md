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

STATUS_PICTURE

## Status

STATUS_TABLE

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
