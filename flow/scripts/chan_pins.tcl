# FREE COLUMN
# Pins stay in the west column beside the bank sets, where no macro stands between a pin and the logic.
set block [ord::get_db_block]
set bank_macros {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank_[ab][./]u_ram[01][./]u_macro$} [$inst getName]]} {
    lappend bank_macros $inst
  }
}
if {[llength $bank_macros] != 4} {
  utl::error FLW 121 "Pin placement needs the four bank macros placed first."
}
set column_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach inst $bank_macros {
  set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set column_right [expr {min($column_right, $left - 25.0)}]
}
set column_left 12.0

# NORTH EDGE
set north_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(s_cell_|scan_in|scan_out)} $name]} {
    lappend north_ports $name
  } else {
    lappend south_ports $name
  }
}
set_io_pin_constraint -region "top:${column_left}-${column_right}" -pin_names $north_ports

# SOUTH EDGE
set_io_pin_constraint -region "bottom:${column_left}-${column_right}" -pin_names $south_ports
