set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# FIND THE MACROS
set roles {
  fifo       {u_fifo_ram[./]u_macro}
  bank_a_0   {u_bank_a[./]u_ram0[./]u_macro}
  bank_a_1   {u_bank_a[./]u_ram1[./]u_macro}
  bank_b_0   {u_bank_b[./]u_ram0[./]u_macro}
  bank_b_1   {u_bank_b[./]u_ram1[./]u_macro}
}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  dict for {role pattern} $roles {
    if {[regexp "^${pattern}\$" [$inst getName]]} {
      set macro($role) $inst
    }
  }
}
dict for {role pattern} $roles {
  if {![info exists macro($role)]} {
    utl::error FLW 111 "No macro instance matches $pattern."
  }
}
if {$macro_count != [dict size $roles]} {
  utl::error FLW 112 "Expected [dict size $roles] macros, found $macro_count."
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# BANK SETS
# Bank set A runs along the north edge with its pins facing south and bank set B along the south edge, mirrored,
# with its pins facing north, so both pin rows face the datapath band. The sets are flush with the east edge,
# which leaves the west column free for the ports. The two macros of a set stand 20 um apart, inside their halo.
set bank_gap 20.0
set bank_width [macro_width $macro(bank_a_1)]
set bank_height [macro_height $macro(bank_a_1)]
set east_x [expr {$core_right - $bank_width}]
set west_x [expr {$east_x - $bank_gap - $bank_width}]
set north_y [expr {$core_top - $bank_height}]
place_at $macro(bank_a_0) $west_x $north_y R0
place_at $macro(bank_a_1) $east_x $north_y R0
place_at $macro(bank_b_0) $west_x $core_bottom MX
place_at $macro(bank_b_1) $east_x $core_bottom MX

# FIFO
# The FIFO sits in the band at the west edge, mirrored so that its pins face bank set A. Its pin row stands 125 um below bank set A's, just over the 120 um that facing pin rows need, which leaves
# about as much band below it towards bank set B.
set fifo_pin_gap 125.0
set fifo_y [expr {$north_y - $fifo_pin_gap - [macro_height $macro(fifo)]}]

# WEST ROUTING CHANNEL
# Flush with the west edge, the FIFO cut the free column in two, and every net between the south pins and the
# logic north of the FIFO crossed it or went round its east end. Global routing overflowed over the FIFO, where
# Metal2 and Metal4 are blocked and Metal5 runs across. The FIFO stands 60 um east of the core's west edge, and a
# placement blockage keeps that channel free of cells so that its vertical tracks serve those nets.
set fifo_channel 60.0
place_at $macro(fifo) [expr {$core_left + $fifo_channel}] $fifo_y MX

foreach role [dict keys $roles] {
  $macro($role) setPlacementStatus FIRM
}

set fifo_box [$macro(fifo) getBBox]
set halo [ord::microns_to_dbu 20.0]
odb::dbBlockage_create $block [$core xMin] [expr {[$fifo_box yMin] - $halo}] [$fifo_box xMin] [expr {[$fifo_box yMax] + $halo}]
