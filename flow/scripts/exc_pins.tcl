set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
for {set index 0} {$index < 4} {incr index} {
  set box [[$block findInst u_chan$index] getBBox]
  set chan_left($index) [ord::dbu_to_microns [$box xMin]]
  set chan_right($index) [ord::dbu_to_microns [$box xMax]]
  set corridor_top [ord::dbu_to_microns [$box yMin]]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# WEST EDGE
# Clock, reset, TAP and register port stay within the corridor's height, so their wires reach the centre
# without crossing a partition.
set west [port_names {clk rst_n jtag_* s_axil_*}]
set_io_pin_constraint -region "left:[expr {$die_bottom + 15.0}]-[expr {$corridor_top - 10.0}]" -pin_names $west

# NORTH EDGE
# Each cell stream and its four scan bits stand over the west column of their partition, where the partition
# has its own north pins. The top's scan ports stand over the centre.
for {set index 0} {$index < 4} {incr index} {
  set bits {}
  for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
    lappend bits "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
  set names [port_names [concat "s_cell${index}_*" $bits]]
  set_io_pin_constraint -region "top:[expr {$chan_left($index) + 12.0}]-[expr {$chan_left($index) + 240.0}]" -pin_names $names
}
set top_bits {scan_en test_mode}
for {set bit 16} {$bit < 21} {incr bit} {
  lappend top_bits "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
}
set_io_pin_constraint -region "top:[expr {$chan_right(1) + 20.0}]-[expr {$chan_left(2) - 20.0}]" -pin_names [port_names $top_bits]

# SOUTH EDGE
set_io_pin_constraint -region "bottom:[expr {$chan_right(1) + 20.0}]-[expr {$chan_left(2) - 20.0}]" -pin_names [port_names m_samp_*]
