#!/bin/bash
set -euo pipefail

level=$1
database=${2:-build/flow/results/ihp-sg13g2/$level/base/3_place.odb}
here=$(dirname "$0")
work=${GATE_WORK:-build/gate}/$level
[[ -f $database ]] || { echo "$0: $database does not exist"; exit 1; }
mkdir -p "$work"

# NETLIST AND CHAINS
netlist=$database
if [[ $database == *.odb ]]; then
  netlist=$work/netlist.v
  GATE_ODB=$database GATE_NETLIST=$netlist openroad -no_init -threads 1 -exit "$here/write_netlist.tcl" \
    > "$work/netlist.log"
fi
# In the top the partition chains run through chan_scan_stub.sv, which is three flops long.
python3 "$here/netlist.py" chains "$netlist" "$level" "$work/chains.txt" "$work/lengths.hex" --partition-length 3
python3 "$here/netlist.py" simulation "$netlist" "$level" "$work/simulation.v" "$work/$level.sdf"

# MODELS
# Icarus stops on the kit's "ifnone" edge paths, so a copy without them is made in the work folder.
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed '/^[[:space:]]*ifnone[[:space:]]*$/{N;d}' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
if [[ $level == dorado_exc ]]; then
  models=("$here/chan_scan_stub.sv")
else
  models=("$srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

# SIMULATION
iverilog -g2012 -gspecify -s scan_shift_tb -o "$work/scan_shift.vvp" "$here/scan_shift_tb.sv" \
  "$here/${level#dorado_}_harness.sv" "$work/simulation.v" "${models[@]}" "$work/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" 2> "$work/scan_shift_build.log"
vvp -n "$work/scan_shift.vvp" +chains="$(wc -l < "$work/lengths.hex")" +lengths="$work/lengths.hex" \
  +sdf="$work/$level.sdf" | tee "$work/scan_shift.log"
grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log"
