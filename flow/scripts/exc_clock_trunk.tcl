set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster sg13g2_buf_16]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc clock_buffer {name master x y in_net out_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out_net
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc box_centre {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# PLACES
set clk_bterm [$block findBTerm clk]
set port_net [$clk_bterm getNet]
lassign [box_centre [[lindex [$clk_bterm getBPins] 0] getBBox]] pin_x pin_y
for {set index 0} {$index < 4} {incr index} {
  set partition [$block findInst u_chan$index]
  set chan_pin($index) [$partition findITerm clk]
  lassign [box_centre [$chan_pin($index) getBBox]] chan_x($index) chan_y($index)
  set chan_box($index) [$partition getBBox]
}
set corridor_top [ord::dbu_to_microns [$chan_box(0) yMin]]
set centre_x [expr {([ord::dbu_to_microns [$chan_box(1) xMax]] + [ord::dbu_to_microns [$chan_box(2) xMin]]) / 2.0}]
set trunk_y [expr {($core_bottom + $corridor_top) / 2.0}]

# LOADS
set register_loads {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match u_chan? [$inst getName]]} {
    lappend register_loads $iterm
  }
}
for {set index 0} {$index < 4} {incr index} {
  $chan_pin($index) disconnect
}

# TRUNK
# The trunk runs from the west pin along the middle of the south corridor to the centre and on to the east
# partition's clock pin, one strong buffer every TRUNK_SPACING um. Buffer n drives net clk_trunk_n.
set spacing $::env(TRUNK_SPACING)
set west_segments [expr {int(ceil(($centre_x - $pin_x) / $spacing))}]
set east_segments [expr {int(ceil(($chan_x(3) - $centre_x) / $spacing))}]
set points {}
for {set step 0} {$step < $west_segments} {incr step} {
  lappend points [expr {$pin_x + 10.0 + ($centre_x - $pin_x - 10.0) * $step / $west_segments}]
}
set centre_index [llength $points]
for {set step 0} {$step <= $east_segments} {incr step} {
  lappend points [expr {$centre_x + ($chan_x(3) - $centre_x) * $step / $east_segments}]
}
set in_net $port_net
set trunk_nets {}
set index 0
foreach x $points {
  set out_net [clock_net clk_trunk_$index]
  clock_buffer clk_trunk_buf_$index $trunk_master $x $trunk_y $in_net $out_net
  lappend trunk_nets $out_net
  set trunk_x($index) $x
  set in_net $out_net
  incr index
}

# REGISTER BRANCH
# The top's registers hang from the centre buffer. The clock tree builder makes their tree below clk_regs,
# and the balancing step after it delays this branch or the partitions' as the views ask.
set regs_net [clock_net clk_regs]
clock_buffer clk_regs_buf $trunk_master $centre_x [expr {$trunk_y + 12.0}] [lindex $trunk_nets $centre_index] $regs_net
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $regs_net
}

# PARTITION BRANCHES
# Each partition pin gets a buffer below it, fed from the nearest trunk net.
for {set index 0} {$index < 4} {incr index} {
  set nearest 0
  foreach tap [array names trunk_x] {
    if {abs($trunk_x($tap) - $chan_x($index)) < abs($trunk_x($nearest) - $chan_x($index))} {
      set nearest $tap
    }
  }
  set branch_net [clock_net clk_chan_$index]
  clock_buffer clk_chan_buf_$index $trunk_master $chan_x($index) [expr {$corridor_top - 15.0}] \
    [lindex $trunk_nets $nearest] $branch_net
  $chan_pin($index) connect $branch_net
  utl::info FLW 169 [format "u_chan%d clock pin fed from clk_trunk_%d at %.0f um." $index $nearest $trunk_x($nearest)]
}
utl::info FLW 160 [format "Clock trunk: %d buffers from the west pin at %.1f um to %.1f um, centre at %.1f um." \
  [llength $points] $pin_y [lindex $points end] $centre_x]

# TREE NETS
# The builder works only below the nets that reach register clock pins, so the trunk and branches stay as built.
# The flow clones each clock inverter next to its registers after this hook, so a net behind an inverter is
# named by the inverter's input.
set tree_nets {}
foreach pin [get_pins [all_registers -clock_pins]] {
  if {[string match u_chan?/* [get_full_name $pin]]} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *_inv_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend tree_nets [$net getName]
}
set tree_nets [lsort -unique [concat clk_regs $tree_nets]]
foreach name $tree_nets {
  if {[string match clk_trunk_* $name] || [string match clk_chan_* $name] || $name eq "clk"} {
    utl::error FLW 162 "Register clock pins on trunk net $name."
  }
}
utl::info FLW 163 "Clock tree nets: [join $tree_nets {, }]"
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
