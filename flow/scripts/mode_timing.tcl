define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set total [sta::total_negative_slack_scene_cmd $scene max]
  set hold [sta::worst_slack_scene $scene min]
  puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $::env(TIMING_SDC) $corner \
    [expr {min($setup, 0.0) * 1e9}] [expr {$total * 1e9}] [expr {min($hold, 0.0) * 1e9}]]
}
report_checks -path_delay max -scenes slow -format end -group_path_count 5
