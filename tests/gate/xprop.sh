#!/bin/bash
set -euo pipefail

level=$1
design=${2:-build/flow/results/ihp-sg13g2/$level/base/3_place.odb}
partition=${GATE_CHAN_DESIGN:-build/flow/results/ihp-sg13g2/dorado_chan/base/3_place.odb}
here=$(dirname "$0")
work=${GATE_WORK:-build/gate}/$level
[[ -f $design ]] || { echo "$0: $design does not exist"; exit 1; }
mkdir -p "$work"

# NETLISTS
# A database is written out first. The top is simulated with the partition's own netlist in its four places.
simulation_netlist() {
  local netlist=$1 module=$2 name=$3
  if [[ $netlist == *.odb ]]; then
    GATE_ODB=$netlist GATE_NETLIST=$work/$name.v openroad -no_init -threads 1 -exit "$here/write_netlist.tcl" \
      > "$work/$name.log"
    netlist=$work/$name.v
  fi
  python3 "$here/netlist.py" simulation "$netlist" "$module" "$work/${name}_simulation.v" "$work/$name.sdf"
}
simulation_netlist "$design" "$level" xprop_netlist
python3 "$here/netlist.py" probe "$work/xprop_netlist_simulation.v" "$level" "$work/xprop_probe.v" xprop_tb.harness.dut
netlists=("$work/xprop_netlist_simulation.v")
plusargs=(+sdf="$work/xprop_netlist.sdf")
if [[ $level == dorado_exc ]]; then
  simulation_netlist "$partition" dorado_chan xprop_partition
  netlists+=("$work/xprop_partition_simulation.v")
  plusargs+=(+partition_sdf="$work/xprop_partition.sdf")
fi

# MODELS
# Icarus stops on the kit's "ifnone" edge paths, so a copy without them is made in the work folder.
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed '/^[[:space:]]*ifnone[[:space:]]*$/{N;d}' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

# SIMULATION
iverilog -g2012 -gspecify -s xprop_tb -o "$work/xprop.vvp" "$here/xprop_tb.sv" "$here/${level#dorado_}_harness.sv" \
  "$work/xprop_probe.v" "${netlists[@]}" "$srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" 2> "$work/xprop_build.log"
vvp -n "$work/xprop.vvp" "${plusargs[@]}" > "$work/xprop.log"
grep -v "^XREG" "$work/xprop.log"
echo "registers still unknown at the end: $(grep -c "^XREG" "$work/xprop.log")"

# X SOURCES
if ! grep -q "^XPROP PASS" "$work/xprop.log"; then
  python3 "$here/netlist.py" xtrace "$work/xprop_netlist_simulation.v" "$level" "$work/xprop.log"
  exit 1
fi
