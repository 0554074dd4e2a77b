set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)

# VIEWS
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# CONSTRAINTS
# A hand-off SDC must stand alone, so any attempt to source a script from it ends the session.
rename source source_outside_sdc
proc source {args} {
  error "the SDC sources $args"
}
read_sdc $::env(HANDOFF_SDC)
rename source {}
rename source_outside_sdc source

# PARASITICS
# Read after the SDC, so that every net's reduced model sees the port loads. The SPEF is read with sta's default
# divider, because with the SPEF's own one set, as for a database, the netlist's names are not found.
read_spef $::env(HANDOFF_SPEF)

# SLACK
# Recovery, removal and clock gating checks are timed as in sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_checks -path_delay $side -group_path_count 1 -format end
set worst [sta::worst_slack_cmd $side]
puts [format "HANDOFF SLACK %s %s %s %s %.6f" $level $::env(HANDOFF_MODE) $corner $side [sta::time_sta_ui $worst]]
