read_db $::env(GATE_ODB)

# Fill, decap and antenna cells have no function and no place in a simulation netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(GATE_NETLIST)
