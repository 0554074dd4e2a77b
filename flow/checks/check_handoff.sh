#!/bin/bash
set -euo pipefail

handoff=$(realpath "$1")
signoff=$(realpath "$2")
here=$(realpath "$(dirname "$0")")
work=$(realpath -m "${HANDOFF_CHECK_WORK:-build/handoff_check}")
tolerance=${HANDOFF_TOLERANCE_NS:-0.005}
jobs=${HANDOFF_JOBS:-4}
modes="func mbist shift capture"
stdcell=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
rm -rf "$work"
mkdir -p "$work"

# SESSIONS
# Each session runs in an empty folder of its own, with absolute paths to the views and the kit's Liberty only.
session_list=$work/sessions
: > "$session_list"
missing=0
need() {
  if [[ ! -s $1 ]]; then
    echo "handoff check: missing $1"
    missing=$((missing + 1))
  fi
}
for level in dorado_chan dorado_exc; do
  views=$handoff/$level
  need "$views/$level.v"
  need "$signoff/$level/report.json"
  for set in slow:slow_1p08V_125C:slow_1p08V_125C:max fast:fast_1p32V_m40C:fast_1p32V_m55C:min; do
    IFS=: read -r corner full memory side <<< "$set"
    libs="$stdcell/sg13g2_stdcell_$full.lib $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_$memory.lib"
    libs+=" $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory.lib"
    if [[ $level == dorado_exc ]]; then
      libs+=" $handoff/dorado_chan/dorado_chan_$corner.lib"
    fi
    for lib in $libs; do need "$lib"; done
    need "$views/${level}_$corner.spef"
    for mode in $modes; do
      sdc=$views/${level}_${mode}_$corner.sdc
      need "$sdc"
      if [[ -f $sdc ]] && grep -nE '(^|[[:space:];[])source[[:space:]]|/opt/signoff|at_mean_arrival|mean_clock_arrival' "$sdc"; then
        echo "handoff check: $sdc does not stand alone"
        missing=$((missing + 1))
      fi
      echo "$level $mode $corner $side $views $sdc $libs" >> "$session_list"
    done
  done
done
if [[ $missing -ne 0 ]]; then
  echo "HANDOFF CHECK FAIL: $missing missing or dependent files"
  exit 1
fi

run_session() {
  read -r level mode corner side views sdc libs <<< "$1"
  local folder=$work/${level}_${mode}_$corner
  mkdir -p "$folder"
  cd "$folder"
  HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SIDE=$side HANDOFF_LIBS="$libs" \
    HANDOFF_NETLIST=$views/$level.v HANDOFF_SPEF=$views/${level}_$corner.spef HANDOFF_SDC=$sdc \
    sta -no_init -no_splash -threads 2 -exit "$here/check_handoff_sdc.tcl" > session.log 2>&1 || echo "session failed" >> session.log
}
export -f run_session
export work here
tr '\n' '\0' < "$session_list" | xargs -0 -P "$jobs" -I {} bash -c 'run_session "$1"' _ {}

# COMPARISON
# The whole run gives setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns among its figures.
python3 - "$work" "$signoff" "$tolerance" "$session_list" <<'EOF'
import json
import pathlib
import re
import sys

work, signoff, tolerance, sessions = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
full = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
failed = 0
for row in pathlib.Path(sessions).read_text().splitlines():
    level, mode, corner, side = row.split()[:4]
    log = (work / f"{level}_{mode}_{corner}" / "session.log").read_text()
    found = re.findall(rf"^HANDOFF SLACK {level} {mode} {corner} {side} (-?[\d.]+(?:e-?\d+)?)$", log, re.M)
    if "session failed" in log or len(found) != 1 or re.search(r"^(Error|\[ERROR)", log, re.M):
        print(f"FAIL {level} {mode} {corner}: the session did not end with one slack; see {work}/{level}_{mode}_{corner}/session.log")
        failed += 1
        continue
    if unplaced := re.findall(r"^Warning \d+: .*\.spef line \d+, .* not found", log, re.M):
        print(f"FAIL {level} {mode} {corner}: {len(unplaced)} SPEF names are not in the netlist; see {work}/{level}_{mode}_{corner}/session.log")
        failed += 1
        continue
    word = "setup" if side == "max" else "hold"
    figures = json.loads((signoff / level / "report.json").read_text()).get("figures", {})
    key = f"{word}_slack_{mode}_{full[corner]}_ns"
    if key not in figures:
        print(f"FAIL {level} {mode} {corner}: the whole run's report has no figure {key}")
        failed += 1
        continue
    value = figures[key]["value"] if isinstance(figures[key], dict) else figures[key]
    handed, difference = float(found[0]), float(found[0]) - float(value)
    verdict = "pass" if abs(difference) <= tolerance else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} {level} {mode} {corner} {word}: hand-off {handed:.4f} ns, whole run {float(value):.4f} ns, difference {difference * 1000:+.1f} ps")
print("HANDOFF CHECK " + ("FAIL" if failed else "PASS") + f": {len(pathlib.Path(sessions).read_text().splitlines()) - failed} of {len(pathlib.Path(sessions).read_text().splitlines())} sessions within {tolerance * 1000:g} ps")
sys.exit(1 if failed else 0)
EOF
