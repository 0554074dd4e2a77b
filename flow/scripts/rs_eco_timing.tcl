source [file join [file dirname [info script]] rs_eco_common.tcl]
# One mode and one corner a session: with both corners loaded, the fast corner takes slow clock latencies.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# extraction: the routed database's own SPEF. placement or global_routing: estimates, the second from the guides
# in the database, and with TIMING_SPEF the routed start's extraction for the nets that have not changed since.
if {$::env(TIMING_PARASITICS) eq "extraction"} {
  set own $::env(TIMING_SPEF).[pid]
  file link -symbolic $own [file normalize $::env(TIMING_SPEF)]
  read_spef [corner_spef $own $::env(TIMING_CORNER)]
  file delete $own $own.$::env(TIMING_CORNER)
} elseif {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  set changed [eco_parasitics $::env(TIMING_PARASITICS) $::env(TIMING_SPEF) $::env(TIMING_CORNER) $::env(ECO_ORIGINAL)]
  utl::info FLW 361 "[llength $changed] changed nets estimated, the others extracted."
} else {
  estimate_parasitics -$::env(TIMING_PARASITICS)
}

# MODE
# Each mode's SDC sources the shared constraints relative to the project root, and takes its port delays from the
# built tree's mean arrival.
set ::clock_tree_built 1
cd $::env(TIMING_ROOT)
read_sdc constraints/dorado_chan/$::env(TIMING_MODE).sdc
set_propagated_clock [all_clocks]
puts [format "TIMING %s %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $::env(TIMING_PARASITICS) \
  $::env(TIMING_CORNER) $::env(TIMING_MODE) [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# CLOCK ARRIVALS
# Flat timing holds each partition copy's registers within 0.40 ns of each other (release 1.1: 0.368 ns), so the
# spread of the clock arrivals at the partition's registers is judged here too, with the ECO's own registers apart.
# An arrival is taken midway between early and late, as flat timing takes it.
if {$::env(TIMING_MODE) eq "func"} {
  set groups {all {} resampler {} rest {}}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend groups all $arrival
    dict lappend groups [expr {[string match u_resampler/* [get_full_name $pin]] ? "resampler" : "rest"}] $arrival
  }
  dict for {group times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "CLOCK %s %s %s: %d registers, arrivals %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $::env(TIMING_PARASITICS) $::env(TIMING_CORNER) $group [llength $times] $low $high \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
  }
}
report_checks -path_delay max -format end -group_path_count 8
report_checks -path_delay min -format end -group_path_count 8
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
