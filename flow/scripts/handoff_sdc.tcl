suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
# The mode SDC picks its reference register by the clock latencies, so they are measured on the same extraction
# as in sign-off, one corner a session.
set divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# MODE CONSTRAINTS
# The port budgets are taken against the register nearest the clock's mean arrival on this layout. write_sdc keeps
# that register as a -reference_pin, so the written file needs no script of its own.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# HAND-OFF SDC
# write_sdc leaves out the analysis type, which sign-off sets to on-chip variation, so it is added at the end.
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
set sdc [open $::env(HANDOFF_SDC) a]
puts $sdc "set_operating_conditions -analysis_type on_chip_variation"
close $sdc
foreach name [array names ::clock_arrival::chosen] {
  puts "reference register $name"
}
