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
    if {$driver eq "" || ![is_clock_buffer $driver] || [string match rs_eco_late_root_* [$driver getName]]} {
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

# LATE GROUPS
# ECO_LATE_GROUPS holds pairs of register name patterns (separated by commas) and a lag in ns. The new registers of each group hang on a
# root buffer of their own, rs_eco_late_root_<n>, get a tree under it, and the root is fed from the tree net that
# brings them that much after the free-running registers' mean (GATE AND GROUP BALANCE). The lanes' product
# registers, the accumulators and the result follow the multipliers, whose path at the global-route estimate was
# 0.58 ns short in chan-eco-7a while the accumulators' path into the result had 0.95 ns to spare.
set late_roots {}
set late_nets {}
if {[info exists ::env(ECO_LATE_GROUPS)] && $::env(ECO_LATE_GROUPS) ne ""} {
  set group_index 0
  foreach {pattern lag} $::env(ECO_LATE_GROUPS) {
    set members {}
    foreach iterm $new_sinks {
      foreach one [split $pattern ,] {
        if {[string match $one [[$iterm getInst] getName]]} {
          lappend members $iterm
          break
        }
      }
    }
    if {![llength $members]} {
      utl::error FLW 359 "No new register matches the late group $pattern."
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] rs_eco_late_root_$group_index]
    $root setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block rs_eco_late_clk_$group_index]
    $root_net setSigType CLOCK
    # The root's input stays open until the balance below: on the port's net, three roots far from the tree's root
    # buffer made every register 0.5 ns later in a trial, and the free-running mean that sets the aims with it.
    [$root findITerm X] connect $root_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $root_net
      set new_sinks [lsearch -all -inline -not -exact $new_sinks $iterm]
    }
    lappend late_roots [list $root $lag]
    lappend late_nets [$root_net getName]
    utl::info FLW 360 "Late group $group_index: [llength $members] registers of $pattern, $lag ns after the mean."
    incr group_index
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
  # Only sinks within the leaf reach of the first one join its clone: in chan-eco-6 the eight nearest waiting sinks
  # of a clone spread over 700 um, and its net had the partition's worst clock slew (135 ps at typical).
  set group {}
  foreach item [lsort -integer -index 0 [lmap iterm $waiting {
    lassign [[$iterm getInst] getLocation] other_x other_y
    list [expr {abs($other_x - $x) + abs($other_y - $y)}] $iterm
  }]] {
    if {[llength $group] < $fanout_limit && [lindex $item 0] <= $reach} {
      lappend group $item
    }
  }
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
  set clone [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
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
set tree_buffers [expr {[info exists ::env(ECO_TREE_BUF_LIST)] && $::env(ECO_TREE_BUF_LIST) ne "" ? $::env(ECO_TREE_BUF_LIST) : $::env(CTS_BUF_LIST)}]
clock_tree_synthesis -clk_nets [$gated_net getName] -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none -dont_use_dummy_load

# LATE TREES
# A late group's registers sit close together, so their tree is built here by location: leaves of up to
# fanout-limit registers within the leaf reach, each a sg13g2_buf_2 at its registers' centre, and levels of
# sg13g2_buf_4 above them up to the group's root. The ECO's other clock cells (cloned leaves, roots, the early
# registers' leaf) are sg13g2_buf_4 as well, for the ceiling on utilization. In chan-eco-7c the tree builder gave
# three such groups 67 sg13g2_buf_8 (1,580 um2), where the partition's utilization left about 600 um2.
proc cluster {items reach limit} {
  set groups {}
  while {[llength $items]} {
    lassign [lindex $items 0] seed_x seed_y
    set sorted [lsort -integer -index 0 [lmap item $items {
      lassign $item x y
      list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $item
    }]]
    set group {}
    set rest {}
    foreach entry $sorted {
      if {[llength $group] < $limit && [lindex $entry 0] <= $reach} {
        lappend group [lindex $entry 1]
      } else {
        lappend rest [lindex $entry 1]
      }
    }
    lappend groups $group
    set items [lsort -integer -index 0 [lsort -integer -index 1 $rest]]
  }
  return $groups
}

proc build_tree {root_net reach} {
  global block db fanout_limit
  set items {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $x $y $iterm]
    }
  }
  set items [lsort -integer -index 0 [lsort -integer -index 1 $items]]
  set level 0
  set buffers 0
  while {[llength $items] > $fanout_limit} {
    set next {}
    set index 0
    foreach group [cluster $items $reach $fanout_limit] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name rs_eco_[$root_net getName]_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root_net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set items [lsort -integer -index 0 [lsort -integer -index 1 $next]]
    incr level
    set reach [expr {$reach * 2}]
  }
  utl::info FLW 349 "[$root_net getName]: $buffers tree buffers in $level levels."
}
foreach name $late_nets {
  build_tree [$block findNet $name] [ord::microns_to_dbu $::env(ECO_LEAF_REACH)]
}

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

# GATE AND GROUP BALANCE
estimate_parasitics -placement
set plain_pins {}
set new_plain_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set head [tree_head [[$inst findITerm CLK] getNet]]
  if {$head eq "port"} {
    lappend plain_pins $pin
    foreach iterm $new_sinks {
      if {[$iterm getInst] eq $inst} {
        lappend new_plain_pins $pin
      }
    }
  }
}
set target [mean_arrival $plain_pins]

# A root (the gate, or a late group's buffer) goes to the net of the register tree, with room under the fanout
# limit, whose arrival plus the root's own tree's insertion delay comes nearest its aim. A net 100 um further away
# must come 0.01 ns nearer. The net is then taken only if the measured mean comes nearer its aim. Where even the top
# of the tree leaves the registers early, delay cells go in ahead of the root.
# The clock pins of the registers whose tree starts at a root.
proc root_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && [tree_head [[$inst findITerm CLK] getNet]] eq $name} {
      lappend pins $pin
    }
  }
  return $pins
}

# Branch nets of the free-running register tree with room for one more load. A leaf net is no candidate: its
# registers would then sit on a branch net, which is what gave release 1.1 its worst clock slew (record Clock slew
# of the partition in release 1.1).
proc candidate_nets {{extra 1}} {
  global block fanout_limit
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|late_leaf_buf)} [$inst getName]] || ![is_clock_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [loads $net] + $extra > $fanout_limit || [tree_head $net] ne "port"} {
      continue
    }
    set branch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
        set branch 0
        break
      }
    }
    if {$branch} {
      lappend nets $net
    }
  }
  return $nets
}

proc balance_root {root input_pin aim} {
  global block db fanout_limit
  set clock_input [$root findITerm $input_pin]
  lassign [$root getLocation] root_x root_y
  if {[$clock_input getNet] eq "NULL"} {
    set nearest ""
    foreach net [candidate_nets] {
      lassign [[driver_of $net] getLocation] x y
      set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
    $clock_input connect [lindex $nearest 1]
    estimate_parasitics -placement
  }
  set pins [root_pins [$root getName]]
  set insertion [expr {[mean_arrival $pins] - [mid_arrival [get_pins [$root getName]/$input_pin]]}]
  set best ""
  set best_cost 1e9
  foreach net [candidate_nets] {
    set inst [driver_of $net]
    set predicted [expr {[mid_arrival [get_pins [$inst getName]/X]] + $insertion}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / 1000.0}]
    set cost [expr {abs($predicted - $aim) + $distance * 1e-4}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best ne ""} {
    set before [mean_arrival $pins]
    set lower_net [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $best
    estimate_parasitics -placement
    if {abs([mean_arrival $pins] - $aim) > abs($before - $aim)} {
      $clock_input disconnect
      $clock_input connect $lower_net
      estimate_parasitics -placement
    }
  }
  set delays 0
  while {$aim - [mean_arrival $pins] > 0.1 && $delays < 8} {
    set name rs_eco_[regsub -all {[^A-Za-z0-9]+} [$root getName] _]_delay_$delays
    set delay_net [odb::dbNet_create $block ${name}_net]
    $delay_net setSigType CLOCK
    # A delay cell adds about 0.5 ns at slow, a buffer about 0.1 ns.
    set step [expr {$aim - [mean_arrival $pins] > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
    set cell [odb::dbInst_create $block [$db findMaster $step] $name]
    $cell setLocation $root_x $root_y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$clock_input getNet]
    [$cell findITerm X] connect $delay_net
    $clock_input disconnect
    $clock_input connect $delay_net
    estimate_parasitics -placement
    incr delays
  }
  utl::info FLW 353 "[$root getName] on [[$clock_input getNet] getName] with $delays delay cells: [llength $pins] registers, aim [format %.3f $aim] ns, [spread $pins]."
}

proc spread {pins} {
  set times [lmap pin $pins {mid_arrival $pin}]
  return [format "mean %.3f ns, %.3f to %.3f ns" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set gate_lead [expr {[info exists ::env(ECO_GATE_LEAD)] ? $::env(ECO_GATE_LEAD) : 0.0}]
balance_root $gate CLK [expr {$target - $gate_lead}]
foreach late $late_roots {
  lassign $late root lag
  balance_root $root A [expr {$target + $lag}]
}
set gated_pins [root_pins [$gate getName]]
set clock_input [$gate findITerm CLK]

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
  lassign [[[lindex $early_iterms 0] getInst] getLocation] early_x early_y
  # A leaf buffer with a few registers adds about this much at slow.
  set leaf_delay 0.12
  set best ""
  set best_cost 1e9
  foreach net [candidate_nets] {
    set inst [driver_of $net]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $early_x) + abs($y - $early_y)) / 1000.0}]
    set cost [expr {abs([mid_arrival [get_pins [$inst getName]/X]] + $leaf_delay - ($target - $::env(ECO_EARLY_LEAD))) + $distance * 1e-4}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  # They hang on a leaf buffer of their own, fed from that net: a register on a branch net of the tree is what
  # gave release 1.1 its worst clock slew (record Clock slew of the partition in release 1.1).
  if {$best eq ""} {
    utl::error FLW 358 "No tree net with room for the early registers."
  }
  set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] rs_eco_early_leaf]
  $leaf setLocation $early_x $early_y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block rs_eco_early_leaf_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $best
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $early_iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  estimate_parasitics -placement
  utl::info FLW 357 "[llength $early_iterms] registers clocked from rs_eco_early_leaf on [$best getName]: [format %.3f [mean_arrival $early_pins]] ns against the mean [format %.3f $target] ns."
}

# LEGALIZE
# Only the new tree cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(clkbuf_.*(history_clk|rs_eco_late_clk_\d+)|rs_eco_)} [$inst getName]]} {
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

utl::info FLW 354 "Free-running registers ([llength $plain_pins]): [spread $plain_pins]."
utl::info FLW 355 "New registers on the free-running tree ([llength $new_plain_pins]): [spread $new_plain_pins]."
utl::info FLW 356 "Gated registers ([llength $gated_pins]): [spread $gated_pins]."
write_db $::env(ECO_OUT)
