set block [ord::get_db_block]
set db [ord::get_db]
set ::coarse_master [$db findMaster $::env(CLOCK_DELAY_CELL)]
set ::fine_master [$db findMaster sg13g2_buf_2]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Puts one delay cell at the head of the branch that starts at inst's input, next to inst.
proc delay_branch {inst master name} {
  set input [$inst findITerm A]
  set source_net [$input getNet]
  set delay_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $delay_net setSigType CLOCK
  lassign [$inst getLocation] x y
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  $cell setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $source_net
  [$cell findITerm X] connect $delay_net
  $input disconnect
  $input connect $delay_net
}

# Midway between early and late at the slow corner, as the mean arrivals that the pins are balanced against are
# taken: every clock delay is derated by 1.05 late and 0.95 early (clocks.sdc), and the early arrival of a session
# with both corners loaded is the fast corner's.
proc pin_arrival {name} {
  return [expr {[get_property [get_pins $name] arrival_max_rise] / 1.05}]
}

# CLONED CLOCK CELLS
# The tree builder clones a clock cell whose sinks lie far apart. In exc-route-2 it cloned the AXI clock mux and
# clk_regs_buf ahead of it for the loads near the west edge, so s_axil_aclk hung from the clone, and clk_axi_out,
# defined on the port from the mux's output, had no path from clk_axi. Merged back onto the mux's output in the
# first run of exc-route-3, those loads left the mux driving the corridor, with 1.36 ns of clock slew at the AXI
# registers. Each clone now gives way to a buffer in its place, fed from the output of the cell that it copies, so
# its loads keep their driver nearby. A clone whose loads were only other clones goes with its net.
set cloned {}
foreach clone [$block getInsts] {
  if {![regexp {^clone_\d+_(.+)$} [$clone getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [$original getMaster] ne [$clone getMaster] || [$original findITerm X] eq "NULL"} {
    continue
  }
  lappend cloned [list [$clone getName] [$original findITerm X] [[$clone findITerm X] getNet] [$clone getLocation]]
  odb::dbInst_destroy $clone
}
set clone_buffer [$db findMaster sg13g2_buf_8]
set clone_runs 0
set clone_buffers {}
foreach entry $cloned {
  lassign $entry name source_iterm clone_net location
  if {[llength [$clone_net getITerms]] == 0 && [llength [$clone_net getBTerms]] == 0} {
    odb::dbNet_destroy $clone_net
    utl::info FLW 194 "$name removed: it drove only other clones."
    continue
  }
  set buffer [odb::dbInst_create $block $clone_buffer clk_clone_buf_[llength [$block getInsts]]]
  lassign $location x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $clone_net

  # A clone far from the cell that it copies is reached by a run of trunk buffers from beside that cell. In
  # exc-route-11 the AXI clock mux drove 3.1 mm to the clone buffer with 1.22 ns of slew.
  set feed_net [$source_iterm getNet]
  lassign [[$source_iterm getInst] getLocation] source_x source_y
  if {abs($x - $source_x) > [ord::microns_to_dbu [expr {$::env(TRUNK_SPACING) / 2.0}]]} {
    set feed_net [trunk_run clone[incr clone_runs] [ord::dbu_to_microns $source_x] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $source_y] $feed_net]
  }
  [$buffer findITerm A] connect $feed_net
  utl::info FLW 194 "$name replaced by a buffer fed from [$feed_net getName]."

  # LEAF LEVEL
  # A clone's loads lie far apart along the corridor. In exc-route-3 four AXI output registers and the
  # s_axil_aclk port buffer hung on the clone buffer's long wire, with 199.9 ps of clock slew at the registers.
  # The registers now take leaf buffers at their centre, eight at most to each, and every other load a buffer
  # of its own beside it, so each branch keeps one stage more and no register sees the long wire.
  set registers {}
  set others {}
  foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] eq $buffer || ![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
      lappend registers [list $x $y $iterm]
    } else {
      lappend others [list $x $y $iterm]
    }
  }
  # A leaf takes at most 8 registers, from west to east, and none more than 150 um from the group's first: in so11
  # a leaf of three AXI registers spanned 640 um and reached 147 ps of clock slew at typical, 158 ps once the
  # ECO's repeaters ran beside it.
  set groups {}
  set current {}
  set leaf_reach [ord::microns_to_dbu 150.0]
  foreach register [lsort -integer -index 0 $registers] {
    if {[llength $current] > 0 && ([llength $current] >= 8 || \
        [lindex $register 0] - [lindex $current 0 0] > $leaf_reach || abs([lindex $register 1] - [lindex $current 0 1]) > $leaf_reach)} {
      lappend groups $current
      set current {}
    }
    lappend current $register
  }
  if {[llength $current] > 0} {
    lappend groups $current
  }
  foreach other $others {
    lappend groups [list $other]
  }
  foreach members $groups {
    if {[llength $members] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set leaf_name clk_clone_leaf_[llength [$block getInsts]]
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block $clone_buffer $leaf_name]
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $clone_net
    [$leaf findITerm X] connect $leaf_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  utl::info FLW 197 "[$buffer getName]: [llength $registers] registers and [llength $others] other loads behind [llength $groups] leaf buffers."
  lappend clone_buffers $buffer
}

# CLOCK FANOUT
# The builder gives the root of a small tree as many children as it likes: the TCK tree's root drove 16 sinks in
# exc-route-2 against the fanout limit of 8. The sinks of any tree buffer over the limit are cut into groups of
# nearby sinks, each behind a buffer of the same kind at its centre, so every sink of that net gains one stage.
set ::fanout_limit 8
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver && [$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] <= $::fanout_limit} {
    continue
  }
  set groups [expr {int(ceil([llength $sinks] / double($::fanout_limit)))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set sinks [lsort -integer -index 0 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set name [$driver getName]_split_$group
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $group_net
    }
  }
  utl::info FLW 191 [format "%s drove %d sinks: split into %d groups." [$driver getName] [llength $sinks] $groups]
}

# The flow SDC is read again with the tree built. The stage's own copy creates clk_axi as before the tree, on which
# the AXI registers trailed the core's by 0.03 ns in exc-route-11 against 1.57 ns on the same database once read.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set stage_dir [pwd]
cd $::env(BACKEND_ROOT)
read_sdc $::env(BACKEND_SDC)
cd $stage_dir
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_gates.tcl]

# TARGETS
# A partition's registers sit the view's mean arrival behind its clock pin, so each pin must lead the top's
# registers by that much. The branch that is late sets the pace, and the others are delayed to meet it.
set chan_latency [string trim [read [open $::env(CHAN_LATENCY_FILE)]]]
set ::tolerance 0.05
set added 0
proc registers_and_reach {latency} {
  upvar reach reach
  estimate_parasitics -placement
  set latest 0.0
  for {set index 0} {$index < 4} {incr index} {
    set reach($index) [expr {[pin_arrival u_chan$index/clk] + $latency}]
    set latest [expr {max($latest, $reach($index))}]
  }
  return [list [mean_clock_arrival clk_core slow] $latest]
}

# A gap is filled with delay cells first and buffers after. Each round measures the cell's delay on the branch,
# and up to four more that fit in the rest of the gap then go in at once. The first buffer behind a delay cell
# also speeds the delay cell up, so a round's measure can be low. A delay cell is tried only where the gap is
# over 1 ns, because it alone gives about 0.7 ns at the slow corner. The first cell ahead of a buffer at the end of
# a long wire can make it earlier, since the buffer then sees a sharp edge: on the AXI divider's buffer, fed from
# the trunk's east arm, one sg13g2_buf_2 took its clock pin from 1.922 to 1.751 ns in a trial of the tree step of
# make signoff at 2986c58. So a round that does not move the arrival is followed by one more cell, and two in a row
# stop the step.
proc fill_gap {buffer_name prefix gap_script} {
  upvar added added block block
  foreach {master floor} [list $::coarse_master 1.0 $::fine_master 0.0] {
    set gap [uplevel 1 $gap_script]
    set step 0.0
    set stalled 0
    while {$gap > $::tolerance && $added < 300} {
      if {$step == 0.0} {
        if {$gap < $floor} {
          break
        }
        set count 1
      } else {
        set count [expr {min(4, int(floor($gap / $step)))}]
        if {$count == 0} {
          break
        }
      }
      for {set cell 0} {$cell < $count} {incr cell} {
        delay_branch [$block findInst $buffer_name] $master ${prefix}_$added
        incr added
      }
      set before $gap
      set gap [uplevel 1 $gap_script]
      set step [expr {($before - $gap) / $count}]
      utl::info FLW 171 [format "%s: %d x %s, gap %.3f to %.3f ns." $buffer_name $count [$master getName] $before $gap]
      if {$step <= 0.0} {
        if {$stalled} {
          utl::error FLW 166 "Delay cells on $buffer_name do not move its arrival."
        }
        set stalled 1
        set step 0.0
      } else {
        set stalled 0
      }
    }
  }
}

proc balance_partitions {} {
  uplevel 1 {
    for {set index 0} {$index < 4} {incr index} {
      fill_gap clk_chan_buf_$index clk_chan${index}_delay {
        lassign [registers_and_reach $chan_latency] registers latest
        expr {$registers - $reach($index)}
      }
    }
  }
}

lassign [registers_and_reach $chan_latency] registers latest
fill_gap clk_regs_buf clk_regs_delay {
  lassign [registers_and_reach $chan_latency] registers latest
  expr {$latest - $registers}
}
balance_partitions

# CLONE BRANCHES
# The registers behind a clone's run lie up to 3 mm from the cell that it copies, and in a trial they ended 1.2 ns
# behind the rest of that cell's tree. The earlier of the two branches gets delay cells at its head until they meet.
proc branch_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[branch_registers [$output getNet]]
    }
  }
  return $pins
}

foreach buffer $clone_buffers {
  set far [branch_registers [[$buffer findITerm X] getNet]]
  set source_net [[$buffer findITerm A] getNet]
  while {[driver_of $source_net] ne "" && [string match clk_trunk_buf_clone* [[driver_of $source_net] getName]]} {
    set source_net [[[driver_of $source_net] findITerm A] getNet]
  }
  set near_roots {}
  set near_by_root {}
  foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {(^|/)clkbuf_} [$inst getName]]} {
      lappend near_roots $inst
    }
  }
  set near {}
  foreach root $near_roots {
    set below [branch_registers [[$root findITerm X] getNet]]
    if {[llength $below]} {
      dict set near_by_root [$root getName] $below
      lappend near {*}$below
    }
  }
  if {![llength $far] || ![llength $near]} {
    continue
  }
  dict for {root_name below} $near_by_root {
    fill_gap $root_name clk_near_delay {
      expr {[mean_arrival $far] - [mean_arrival $below]}
    }
  }
  fill_gap [$buffer getName] clk_far_delay {
    expr {[mean_arrival $near] - [mean_arrival $far]}
  }
  utl::info FLW 199 [format "%s: %d registers at %.3f ns, %d on the rest of the tree at %.3f ns." [$buffer getName] \
    [llength $far] [mean_arrival $far] [llength $near] [mean_arrival $near]]
}

# AXI CLOCK
# The lag is taken between the registers' own clock pins. The mean arrival of the port budgets gave 0.028 ns on
# exc-route-11, whose AXI registers trailed the core's by 1.57 ns on the same database. OpenSTA keeps a generated
# clock's latency from before an edit, so the delays are recomputed in full first: without that, five buffers
# ahead of the divider left the lag at 0.135 ns in the tree step of a make signoff at 29c8a6b, which stopped there.
proc axi_lag {} {
  sta::delays_invalid
  set axi [get_pins -of_objects [all_registers -clock clk_axi] -filter "is_clock==1"]
  set core {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock==1"] {
    if {$pin ni $axi && ![string match u_chan?/* [get_full_name $pin]]} {
      lappend core $pin
    }
  }
  return [expr {[mean_arrival $axi] - [mean_arrival $core]}]
}

# clk_axi comes from the divider flop through the clock mux, so its registers trail clk_core's by the flop and
# the mux. The divider and the mux's test input get a buffer of their own beside the divider, fed from the
# earlier net of the register branch whose arrival makes up that lag most closely.
estimate_parasitics -placement
set lag [axi_lag]
set divider_clock ""
foreach inst [$block getInsts] {
  if {[string match u_clocks/clk_half* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set divider_clock [$inst findITerm CLK]
    set divider $inst
  }
}
if {$divider_clock eq ""} {
  utl::error FLW 168 "No clock divider flop under u_clocks."
}
if {$lag < -$::tolerance} {
  utl::error FLW 170 [format "clk_axi leads clk_core by %.3f ns before the divider moves." [expr {-$lag}]]
}
# The mux moves beside the divider, whose weak output would otherwise drive the wire between them.
set mux [$block findInst u_clocks/u_axi_clock_mux/u_mux]
lassign [$divider getLocation] divider_x divider_y
$mux setLocation [expr {$divider_x + [ord::microns_to_dbu 8.0]}] $divider_y
# Within the tolerance the divider stays on its own net. A lag of 0.028 ns stopped the hook here before.
if {$lag <= $::tolerance} {
  utl::info FLW 167 [format "AXI clock: lag %.3f ns, within the tolerance; the divider stays on its net." $lag]
} else {
  set test_input [$mux findITerm A1]
  set wanted [expr {[pin_arrival [$divider getName]/CLK] - $lag}]
  set axi_net [odb::dbNet_create $block clk_axi_source]
  $axi_net setSigType CLOCK
  set axi_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clk_axi_source_buf]
  $axi_buffer setLocation $divider_x [expr {$divider_y + [ord::microns_to_dbu 4.0]}]
  $axi_buffer setPlacementStatus PLACED
  [$axi_buffer findITerm X] connect $axi_net
  set divider_net [$divider_clock getNet]
  set test_net [$test_input getNet]
  foreach iterm [list $divider_clock $test_input] {
    $iterm disconnect
    $iterm connect $axi_net
  }
  set best ""
  foreach net [$block getNets] {
    if {![string match clk_trunk_* [$net getName]] && ![string match clk_regs_delay_* [$net getName]]} {
      continue
    }
    [$axi_buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival [$divider getName]/CLK]
    if {$best eq "" || abs($arrival - $wanted) < abs($best_arrival - $wanted)} {
      set best $net
      set best_arrival $arrival
    }
    [$axi_buffer findITerm A] disconnect
  }
  # Where no net of the branch brings the divider nearer its target than its own net does, it stays there: in
  # exc-route-3 a lag of 0.258 ns became a lead of 0.273 ns, and hold from clk_core into clk_axi missed at slow.
  if {abs($best_arrival - $wanted) >= $lag} {
    foreach iterm [list $divider_clock $test_input] net [list $divider_net $test_net] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $axi_buffer
    odb::dbNet_destroy $axi_net
    estimate_parasitics -placement
    utl::info FLW 167 [format "AXI clock: lag %.3f ns, and no net of the branch brings it nearer; the divider stays on %s." \
      $lag [$divider_net getName]]
  } else {
    [$axi_buffer findITerm A] connect $best
    estimate_parasitics -placement
    utl::info FLW 167 [format "AXI clock: lag %.3f ns, divider fed from %s, lag now %.3f ns." $lag [$best getName] \
      [axi_lag]]

    # The nets of the branch lie up to 0.6 ns apart, and in a trial the best of them left the AXI registers 0.41 ns
    # ahead. Buffers ahead of the divider's own buffer take up such a lead.
    fill_gap clk_axi_source_buf clk_axi_delay {
      expr {-[axi_lag]}
    }
    utl::info FLW 167 [format "AXI clock: lag %.3f ns after the divider's delay cells." [axi_lag]]
  }
}

# The AXI buffer loads the register branch a little, so the partitions are checked once more.
balance_partitions

estimate_parasitics -placement
set registers [mean_clock_arrival clk_core slow]
utl::info FLW 164 [format "Clock balance: %d delay cells, top registers at %.3f ns, partition latency %.3f ns." \
  $added $registers $chan_latency]
for {set index 0} {$index < 4} {incr index} {
  utl::info FLW 165 [format "u_chan%d clock pin at %.3f ns, its registers at about %.3f ns." $index \
    [pin_arrival u_chan$index/clk] [expr {[pin_arrival u_chan$index/clk] + $chan_latency}]]
}

source [file join [file dirname [info script]] repair_cts.tcl]
