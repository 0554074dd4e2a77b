source [file join [file dirname [info script]] rs_eco_common.tcl]
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(ECO_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set fanout_limit 8

# The slow corner's arrival midway between early and late: every clock delay is derated by 1.05 late.
proc mid_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [mid_arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

# The clock gate or port at the head of a net's tree.
proc tree_head {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return [expr {$driver eq "" ? "port" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# NEW SINKS
# The swap put the new registers and the new gate's clock input on the port's net and the gated registers on the
# gate's output. The first go to leaves of the register tree, the second get a tree of their own.
set clock_net [[$block findBTerm clk] getNet]
set gate [$block findInst $::env(ECO_CLOCK_GATE)]
set gated_net [[$gate findITerm GCLK] getNet]
set new_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match $::env(ECO_INSTANCE)/* [[$iterm getInst] getName]]} {
    lappend new_sinks $iterm
  }
}

# REGISTER LEAVES
# Leaves of the free-running register tree: nets driven by a tree buffer that clock only registers and latches.
# The SRAM clock delays and the chain end latches' buffers keep their own nets.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(clkbuf|late_leaf_buf)} [$driver getName]] || [tree_head $net] ne "port"} {
    continue
  }
  set only_registers 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_clock_buffer $inst] && ![string match clkload* [$inst getName]] || [[$inst getMaster] isBlock])} {
      set only_registers 0
    }
  }
  if {$only_registers} {
    lappend leaves $net
  }
}

# Each new sink joins the nearest leaf with room under the fanout limit, within ECO_LEAF_REACH um of its
# buffer. A cluster of sinks that no leaf reaches gets a clone of the nearest leaf buffer at its centre, fed from
# that buffer's own input net.
set reach [ord::microns_to_dbu $::env(ECO_LEAF_REACH)]
set joined 0
set cloned 0
set waiting {}
foreach iterm $new_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach leaf $leaves {
    if {[loads $leaf] >= $fanout_limit} {
      continue
    }
    lassign [[driver_of $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $leaf]
    }
  }
  $iterm disconnect
  if {$best eq ""} {
    lappend waiting $iterm
    continue
  }
  $iterm connect [lindex $best 1]
  incr joined
}
while {[llength $waiting]} {
  lassign [[[lindex $waiting 0] getInst] getLocation] x y
  set group [lrange [lsort -integer -index 0 [lmap iterm $waiting {
    lassign [[$iterm getInst] getLocation] other_x other_y
    list [expr {abs($other_x - $x) + abs($other_y - $y)}] $iterm
  }]] 0 [expr {$fanout_limit - 1}]]
  set sum_x 0
  set sum_y 0
  foreach item $group {
    lassign [[[lindex $item 1] getInst] getLocation] item_x item_y
    incr sum_x $item_x
    incr sum_y $item_y
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set nearest ""
  foreach leaf $leaves {
    set feed [[[driver_of $leaf] findITerm A] getNet]
    if {[loads $feed] >= $fanout_limit} {
      continue
    }
    lassign [[driver_of $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 350 "No leaf of the register tree has room for a clone."
  }
  set model [driver_of [lindex $nearest 1]]
  set name rs_eco_leaf_$cloned
  set clone [odb::dbInst_create $block [$model getMaster] $name]
  $clone setLocation $centre_x $centre_y
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$model findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  foreach item $group {
    [lindex $item 1] connect $clone_net
    set waiting [lsearch -all -inline -not -exact $waiting [lindex $item 1]]
  }
  lappend leaves $clone_net
  incr cloned
}
utl::info FLW 351 "[llength $new_sinks] new sinks of the register tree: $joined on existing leaves, the rest on $cloned cloned leaves."

# GATED TREE
# The gated registers get a tree of their own under the gate, with the flow's tree settings.
clock_tree_synthesis -clk_nets [$gated_net getName] -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none -dont_use_dummy_load

# EMPTY LEAVES
# Tree buffers that lost every sink with the old module go, and so do their clock loads and any buffer above them
# that is then left without a load.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|late_leaf_buf)} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set real 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        set real 1
      }
    }
    if {$real || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
utl::info FLW 352 "$removed tree buffers and clock loads left without sinks removed."

# GATE BALANCE
estimate_parasitics -placement
set gated_pins {}
set plain_pins {}
set new_plain_pins {}
set gated_names {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set head [tree_head [[$inst findITerm CLK] getNet]]
  if {$head eq [$gate getName]} {
    lappend gated_pins $pin
  } elseif {$head eq "port"} {
    lappend plain_pins $pin
    foreach iterm $new_sinks {
      if {[$iterm getInst] eq $inst} {
        lappend new_plain_pins $pin
      }
    }
  }
}
set target [mean_arrival $plain_pins]
set gate_lead [expr {[info exists ::env(ECO_GATE_LEAD)] ? $::env(ECO_GATE_LEAD) : 0.0}]
set clock_input [$gate findITerm CLK]
set gate_clock_pin [get_pins [$gate getName]/CLK]
set insertion [expr {[mean_arrival $gated_pins] - [mid_arrival $gate_clock_pin]}]

# The gate's clock input goes to the net of the register tree, with room under the fanout limit, whose arrival plus
# the gated tree's own insertion delay comes nearest the free-running registers' mean. A net 100 um further away
# must come 0.01 ns nearer. The net is then taken only if the measured mean improves.
lassign [$gate getLocation] gate_x gate_y
set best ""
set best_cost 1e9
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|late_leaf_buf)} [$inst getName]] || ![is_clock_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [loads $net] >= $fanout_limit || [tree_head $net] ne "port"} {
    continue
  }
  set pin [get_pins [$inst getName]/X]
  set predicted [expr {[mid_arrival $pin] + $insertion}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
  set cost [expr {abs($predicted - ($target - $gate_lead)) + $distance * 1e-4}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best $net
  }
}
if {$best ne ""} {
  set before [mean_arrival $gated_pins]
  set lower_net [$clock_input getNet]
  $clock_input disconnect
  $clock_input connect $best
  estimate_parasitics -placement
  if {abs([mean_arrival $gated_pins] - $target + $gate_lead) > abs($before - $target + $gate_lead)} {
    $clock_input disconnect
    $clock_input connect $lower_net
    estimate_parasitics -placement
  }
}

# Where even the top of the tree leaves the gated registers early, delay cells go in ahead of the gate.
set delays 0
while {$target - $gate_lead - [mean_arrival $gated_pins] > 0.1 && $delays < 8} {
  set source_net [$clock_input getNet]
  set delay_net [odb::dbNet_create $block rs_eco_gate_delay_${delays}_net]
  $delay_net setSigType CLOCK
  set cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] rs_eco_gate_delay_$delays]
  lassign [$gate getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $source_net
  [$cell findITerm X] connect $delay_net
  $clock_input disconnect
  $clock_input connect $delay_net
  estimate_parasitics -placement
  incr delays
}

# EARLY REGISTERS
# The registers that ECO_EARLY_REGS names drive the lanes' sample selects, whose fanout sets the multipliers' worst
# path, so they are clocked ECO_EARLY_LEAD ns ahead of the mean from a tree net with room, nearest first.
if {[info exists ::env(ECO_EARLY_REGS)] && $::env(ECO_EARLY_REGS) ne ""} {
  set early_pins {}
  set early_iterms {}
  foreach pattern $::env(ECO_EARLY_REGS) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend early_iterms [$inst findITerm CLK]
        lappend early_pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  lassign [[lindex $early_iterms 0] getInst] first
  lassign [[[lindex $early_iterms 0] getInst] getLocation] early_x early_y
  set best ""
  set best_cost 1e9
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|late_leaf_buf)} [$inst getName]] || ![is_clock_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [loads $net] + [llength $early_iterms] > $fanout_limit || [tree_head $net] ne "port"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $early_x) + abs($y - $early_y)) / 1000.0}]
    set cost [expr {abs([mid_arrival [get_pins [$inst getName]/X]] - ($target - $::env(ECO_EARLY_LEAD))) + $distance * 1e-4}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best ne ""} {
    foreach iterm $early_iterms {
      $iterm disconnect
      $iterm connect $best
    }
    estimate_parasitics -placement
    utl::info FLW 357 "[llength $early_iterms] registers clocked from [$best getName]: [format %.3f [mean_arrival $early_pins]] ns against the mean [format %.3f $target] ns."
  }
}

# LEGALIZE
# Only the new tree cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(clkbuf_.*history_clk|rs_eco_)} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

proc spread {pins} {
  set times [lmap pin $pins {mid_arrival $pin}]
  return [format "mean %.3f ns, %.3f to %.3f ns" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
utl::info FLW 353 "Gate [$gate getName] on [[$clock_input getNet] getName] with $delays delay cells."
utl::info FLW 354 "Free-running registers ([llength $plain_pins]): [spread $plain_pins]."
utl::info FLW 355 "New registers on the free-running tree ([llength $new_plain_pins]): [spread $new_plain_pins]."
utl::info FLW 356 "Gated registers ([llength $gated_pins]): [spread $gated_pins]."
write_db $::env(ECO_OUT)
