# One corner a session: with both corners loaded, a divided clock takes the slow latency at the fast corner too.
set corner $::env(ECO_CORNER)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# A session of its own extracts the routed database and writes nothing else, because the extraction drops the
# router's patches from the database. The repair sessions read its SPEF, and nets that they create or change
# are estimated. Read in the extracting session without a SPEF, the extraction leaves every driver unannotated.
if {$::env(ECO_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}
source [file join [file dirname [info script]] corner_spef.tcl]
read_spef [corner_spef $::env(ECO_SPEF) $corner]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source /opt/signoff/sdc.tcl

# The edits sit inside one incremental global route, which then routes the changed nets, so each session
# routes its own edits. Fill comes out so that new cells find room, and goes back in after the last session.
source $::env(FASTROUTE_TCL)
if {$::env(LAYERS_TCL) ne ""} {
  source $::env(LAYERS_TCL)
}
remove_fillers
global_route -start_incremental
# Each cell's master and the net on each of its pins are kept, so that a pin swap, which keeps the master, routes
# its two nets again too: on exc-route-6 the setup repair swapped the inputs of one gate on u_fb/cos_im[16]'s path,
# and with the master alone as the record those nets kept their old wires.
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before {}
set before_nets {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
  dict set before_nets [$inst getName] [pin_nets $inst]
}
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net at the head of a clock tree: its driver is no tree buffer.
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(clkbuf|late_leaf_buf)_} [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Where a net is driven: its driving cell, or the pin of the port that drives it.
proc source_location {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [$driver getLocation]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set fixes $::env(ECO_FIXES)

# CLOCK SINKS ON BRANCH NETS
# The tree builder leaves a few registers on nets that also drive clock buffers, where the wire to them is long
# and their clock slew breaks the 150 ps limit. Each moves to the nearest leaf net of the same tree, since a
# leaf of a gated tree would change its function, that drives fewer than the fanout limit of 8 and clocks only
# registers: a leaf of the SRAM tree, which leads the registers by design, put one register 0.5 ns early in the
# first build with the new trees. Clock gates stay where the tree step put them to balance their trees.
if {"clock" in $fixes} {
  set leaves {}
  set branches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set feeds_buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set feeds_buffers 1
      }
    }
    set only_registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
        set only_registers 0
      }
    }
    if {$feeds_buffers} {
      lappend branches $net
    } elseif {[string match clkbuf_leaf_* [$driver getName]] && $only_registers} {
      lappend leaves $net
    }
  }
  set moved 0
  foreach net $branches {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE GATE_N} || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set root [tree_root $net]
      set nearest ""
      foreach leaf $leaves {
        if {[tree_root $leaf] ne $root || [llength [$leaf getITerms]] > 8} {
          continue
        }
        set leaf_driver [driver_of $leaf]
        if {$nearest eq "" || [distance $leaf_driver $x $y] < [distance [driver_of $nearest] $x $y]} {
          set nearest $leaf
        }
      }
      if {$nearest eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect $nearest
      touch $net
      touch $nearest
      incr moved
    }
  }
  utl::info FLW 181 "$moved register clock pins moved from branch nets to leaf nets."
}

# CHAIN END LATCHES
# An end latch launches scan_out and must stay within 0.5 ns of the mean register arrival. Its buffer takes the
# net of its own tree, within 300 um, whose arrival brings the latch nearest 0.1 ns ahead of the mean. The latch is
# taken midway between early and late, as the mean is, and it counts in the registers' spread.
if {"latch" in $fixes} {
  set target [expr {[mean_clock_arrival [lindex $::env(ECO_CLOCK) 0]] - 0.1}]
  foreach buffer [$block getInsts] {
    if {![string match scan_end_clkbuf_* [$buffer getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set end_net [[$buffer findITerm X] getNet]
    set latch_pin ""
    foreach iterm [$end_net getITerms] {
      if {[$iterm isInputSignal]} {
        set latch_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    lassign [$buffer getLocation] x y
    set root [tree_root $old_net]
    set best $old_net
    set best_error [expr {abs([mid_arrival [get_pins $latch_pin]] - $target)}]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $end_net} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^(clkbuf|late_leaf_buf)_} [$driver getName]]
          || [distance $driver $x $y] > [ord::microns_to_dbu 300.0] || [tree_root $net] ne $root} {
        continue
      }
      $input disconnect
      $input connect $net
      set error [expr {abs([mid_arrival [get_pins $latch_pin]] - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    $input disconnect
    $input connect $best
    if {$best ne $old_net} {
      touch $old_net
      touch $best
    }

    # The antenna diodes that routing put beside the buffer's input follow it to its new net. Left on the old one,
    # a diode at the north-west corner kept a 1000 um stub on a first-level net of the register tree in
    # chan-route-11, which made the west half of the tree 0.16 ns late.
    foreach iterm [$old_net getITerms] {
      set diode [$iterm getInst]
      if {[[$diode getMaster] getType] eq "CORE_ANTENNACELL" && [distance $diode $x $y] < [ord::microns_to_dbu 50.0]} {
        $iterm disconnect
        $iterm connect [$input getNet]
        touch $old_net
      }
    }

    # Where even the best net within reach leaves the latch more than 0.1 ns late, the buffer is fed from the root
    # of its tree by a line of sg13g2_buf_8, one every 250 um, and delay cells below bring it back to the target.
    # With the tree built of sg13g2_buf_8 the north-west corner, farthest from the clock pin, is the latest part
    # of the partition, and in the first build with that tree the nearest net left scan_lockup_0_end 0.417 ns late
    # and scan_out[0] 0.065 ns short of its budget.
    set late [expr {[mid_arrival [get_pins $latch_pin]] - $target}]
    set source [source_location $root]
    if {$late > 0.1 && $source ne ""} {
      lassign $source source_x source_y
      set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
      set steps [expr {max(1, int(ceil($length / double([ord::microns_to_dbu 250.0]))))}]
      set feed $root
      for {set step 1} {$step < $steps} {incr step} {
        set line_net [odb::dbNet_create $block [$buffer getName]_feed_${step}_net]
        $line_net setSigType CLOCK
        set cell [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] [$buffer getName]_feed_$step]
        $cell setLocation [expr {$source_x + int(($x - $source_x) * $step / double($steps))}] \
          [expr {$source_y + int(($y - $source_y) * $step / double($steps))}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $line_net
        touch $feed
        set feed $line_net
      }
      $input disconnect
      $input connect $feed
      touch $best
      touch $feed
      set best $root
    }

    # Where no net of its tree comes late enough, delay cells go in ahead of the latch's own buffer.
    set early [expr {$target - [mid_arrival [get_pins $latch_pin]]}]
    for {set count 0} {$early > 0.1 && $count < 16} {incr count} {
      set source_net [$input getNet]
      set delay_net [odb::dbNet_create $block [$buffer getName]_delay_${count}_net]
      $delay_net setSigType CLOCK
      set delay_master [expr {$early > 0.35 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
      set cell [odb::dbInst_create $block [$db findMaster $delay_master] [$buffer getName]_delay_$count]
      $cell setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $source_net
      [$cell findITerm X] connect $delay_net
      $input disconnect
      $input connect $delay_net
      touch $source_net
      set early [expr {$target - [mid_arrival [get_pins $latch_pin]]}]
      set best_error [expr {abs($early)}]
    }
    utl::info FLW 182 [format "%s fed from %s, latch %.3f ns from %.3f ns." [$buffer getName] [$best getName] \
      $best_error $target]
  }
}

# SRAM CLOCK LEAD
# The tree step set each SRAM's own delay cells on estimated wires. On the extraction the cell ahead of each SRAM's
# clock pins is made slower or faster, or taken out, until the SRAM leads the registers' mean by ECO_SRAM_LEAD again.
if {"clock" in $fixes && [info exists ::env(ECO_SRAM_LEAD)] && $::env(ECO_SRAM_LEAD) ne ""} {
  set ladder {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set flops {}
  foreach pin [get_pins -of_objects [all_registers -clock [lindex $::env(ECO_CLOCK) 0] -edge_triggered] -filter "is_clock==1"] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  set flop_mean 0.0
  foreach pin $flops {
    set flop_mean [expr {$flop_mean + [mid_arrival $pin] / [llength $flops]}]
  }
  set target [expr {$flop_mean - $::env(ECO_SRAM_LEAD)}]
  set changed 0
  foreach cell [$block getInsts] {
    if {![string match sram_clock_delay_* [$cell getName]]} {
      continue
    }
    set out_net [[$cell findITerm X] getNet]
    set pins {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $pins]} {
      continue
    }
    for {set step 0} {$step < 4} {incr step} {
      set latest 0.0
      foreach pin $pins {
        set latest [expr {max($latest, [mid_arrival $pin])}]
      }
      set rung [lsearch $ladder [[$cell getMaster] getName]]
      if {$latest > $target + 0.05 && $rung > 0} {
        $cell swapMaster [$db findMaster [lindex $ladder [expr {$rung - 1}]]]
      } elseif {$latest < $target - 0.05 && $rung >= 0 && $rung < [llength $ladder] - 1} {
        $cell swapMaster [$db findMaster [lindex $ladder [expr {$rung + 1}]]]
      } else {
        break
      }
      touch $out_net
      touch [[$cell findITerm A] getNet]
      incr changed
    }
  }
  set sram_times {}
  foreach pin [get_pins -of_objects [all_registers -clock [lindex $::env(ECO_CLOCK) 0] -edge_triggered] -filter "is_clock==1"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend sram_times [mid_arrival $pin]
    }
  }
  if {[llength $sram_times]} {
    utl::info FLW 189 [format "SRAM clock lead: %d cells resized; SRAM clocks at %.3f to %.3f ns against the registers' mean of %.3f ns." \
      $changed [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $flop_mean]
  }
}

# PARTITION CLOCK PINS
# The tree step balances the partitions' clock pins on estimated wires. On the routed trunk they spread by
# 0.8 ns, so each partition's registers are brought back to the top's mean: an early branch gets buffers ahead
# of its pin buffer, and a late one loses cells of its delay chain.
if {"clock" in $fixes && [$block findInst clk_chan_buf_0] ne "NULL"} {
  set chan_latency [string trim [read [open $::env(CHAN_LATENCY_FILE)]]]
  set buffer_master [$db findMaster sg13g2_buf_2]
  set added 0
  for {set index 0} {$index < 4} {incr index} {
    set pin_buffer [$block findInst clk_chan_buf_$index]
    set first_gap [expr {[mean_clock_arrival clk_core] - [mid_arrival [get_pins u_chan$index/clk]] - $chan_latency}]
    set gap $first_gap
    while {$gap < -0.05} {
      set input [$pin_buffer findITerm A]
      set cell [driver_of [$input getNet]]
      if {$cell eq "" || ![string match clk_chan${index}_delay_* [$cell getName]]} {
        break
      }
      set upstream [[$cell findITerm A] getNet]
      set old_net [$input getNet]
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old_net
      touch $upstream
      set gap [expr {[mean_clock_arrival clk_core] - [mid_arrival [get_pins u_chan$index/clk]] - $chan_latency}]
    }
    while {$gap > 0.05 && $added < 100} {
      set input [$pin_buffer findITerm A]
      set source_net [$input getNet]
      set delay_net [odb::dbNet_create $block clk_chan${index}_eco_$added]
      $delay_net setSigType CLOCK
      lassign [$pin_buffer getLocation] x y
      set cell [odb::dbInst_create $block $buffer_master clk_chan${index}_eco_delay_$added]
      $cell setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $source_net
      [$cell findITerm X] connect $delay_net
      $input disconnect
      $input connect $delay_net
      touch $source_net
      incr added
      set gap [expr {[mean_clock_arrival clk_core] - [mid_arrival [get_pins u_chan$index/clk]] - $chan_latency}]
    }
    utl::info FLW 187 [format "u_chan%d registers %.3f ns against the top's mean, now %.3f ns." $index \
      [expr {-$first_gap}] [expr {-$gap}]]
  }

  # The H trunk gives the partition branches no delay cells to give up, so where every partition is still late the
  # top's own branch is delayed instead, ahead of clk_regs_buf.
  set regs_buffer [$block findInst clk_regs_buf]
  set top_added 0
  while {$regs_buffer ne "NULL" && $top_added < 20} {
    for {set index 0} {$index < 4} {incr index} {
      set behind($index) [expr {[mid_arrival [get_pins u_chan$index/clk]] + $chan_latency - [mean_clock_arrival clk_core]}]
    }
    set all_late [expr {min($behind(0), $behind(1), $behind(2), $behind(3))}]
    if {$all_late < 0.1} {
      break
    }
    set input [$regs_buffer findITerm A]
    set source_net [$input getNet]
    set delay_net [odb::dbNet_create $block clk_regs_eco_$top_added]
    $delay_net setSigType CLOCK
    lassign [$regs_buffer getLocation] x y
    set cell [odb::dbInst_create $block $buffer_master clk_regs_eco_delay_$top_added]
    $cell setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source_net
    [$cell findITerm X] connect $delay_net
    $input disconnect
    $input connect $delay_net
    touch $source_net
    incr top_added
  }
  if {$top_added} {
    utl::info FLW 188 [format "Top branch: %d buffers ahead of clk_regs_buf, partitions now %.3f to %.3f ns behind the top's mean." \
      $top_added [expr {min($behind(0), $behind(1), $behind(2), $behind(3))}] [expr {max($behind(0), $behind(1), $behind(2), $behind(3))}]]
  }
}

# AXI CLOCK
# The tree step sets the AXI branch's delay on estimated wires, and the clock wire estimate (2.49 ohm/um) reads the
# trunk's wide wires about twenty times too resistive. In exc-route-12t the AXI registers came out 0.9 ns ahead of
# the core's on the extraction. An early branch gets buffers ahead of the divider's own buffer, and a late one
# gives up the delay cells that the tree step put there. OpenSTA keeps a generated clock's latency from before an
# edit (30 buffers moved the AXI registers by 0.001 ns in a trial, and the divider's clock pin by 0.09 ns a
# buffer), so the lag is measured once and then follows the divider's clock pin, and every delay is computed again
# at the end.
proc axi_lag {} {
  set sum 0.0
  set pins [get_pins -of_objects [all_registers -clock clk_axi] -filter "is_clock==1"]
  foreach pin $pins {
    set sum [expr {$sum + [mid_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins] - [mean_clock_arrival clk_core]}]
}
if {"clock" in $fixes && [$block findInst clk_axi_source_buf] ne "NULL"} {
  set axi_buffer [$block findInst clk_axi_source_buf]
  set divider_clock [get_pins u_clocks/clk_half*/CLK]
  if {[llength $divider_clock] != 1} {
    utl::error FLW 216 "No single clock divider flop under u_clocks."
  }
  set buffer_master [$db findMaster sg13g2_buf_2]
  sta::delays_invalid
  set first_lag [axi_lag]
  set first_divider [mid_arrival $divider_clock]
  set lag $first_lag
  set axi_added 0
  while {$lag > 0.05} {
    set input [$axi_buffer findITerm A]
    set cell [driver_of [$input getNet]]
    if {$cell eq "" || ![string match clk_axi_*delay_* [$cell getName]]} {
      break
    }
    set upstream [[$cell findITerm A] getNet]
    set old_net [$input getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old_net
    touch $upstream
    set lag [expr {$first_lag + [mid_arrival $divider_clock] - $first_divider}]
  }
  while {$lag < -0.05 && $axi_added < 40} {
    set input [$axi_buffer findITerm A]
    set source_net [$input getNet]
    set delay_net [odb::dbNet_create $block clk_axi_eco_$axi_added]
    $delay_net setSigType CLOCK
    lassign [$axi_buffer getLocation] x y
    set cell [odb::dbInst_create $block $buffer_master clk_axi_eco_delay_$axi_added]
    $cell setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source_net
    [$cell findITerm X] connect $delay_net
    $input disconnect
    $input connect $delay_net
    touch $source_net
    incr axi_added
    set lag [expr {$first_lag + [mid_arrival $divider_clock] - $first_divider}]
  }
  # Every delay is computed again, so that the repairs below see the AXI clock where it now is. In the trial this
  # read -0.024 ns where the divider's pin predicted -0.022 ns.
  sta::delays_invalid
  utl::info FLW 214 [format "AXI registers %.3f ns against the top's mean, now %.3f ns (%.3f ns by the divider's clock pin), %d buffers added." \
    $first_lag [axi_lag] $lag $axi_added]
}

# CLONE LEAVES
# The AXI registers near the west edge hang on the leaves of a clone branch, which the tree step balances as a
# whole on estimated wires. On the extraction of exc-route-13u the three registers of that branch came 0.66 ns
# ahead of the AXI registers' mean, over the port skew limit of 0.58 ns. Each leaf whose registers lead that mean
# gets buffers ahead of it until they are within 0.05 ns.
if {"clock" in $fixes} {
  set buffer_master [$db findMaster sg13g2_buf_2]
  set axi_names {}
  set axi_sum 0.0
  set axi_pins [get_pins -of_objects [all_registers -clock clk_axi] -filter "is_clock==1"]
  foreach pin $axi_pins {
    dict set axi_names [get_full_name $pin] 1
    set axi_sum [expr {$axi_sum + [mid_arrival $pin]}]
  }
  set axi_mean [expr {[llength $axi_pins] ? $axi_sum / [llength $axi_pins] : 0.0}]
  foreach leaf [$block getInsts] {
    if {![string match clk_clone_leaf_* [$leaf getName]] || [[$leaf findITerm X] getNet] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      if {$pin ne "NULL" && $pin ne "" && [dict exists $axi_names [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set leaf_added 0
    set first_gap [expr {$axi_mean - [tcl::mathop::+ {*}[lmap pin $pins {mid_arrival $pin}]] / [llength $pins]}]
    set gap $first_gap
    while {$gap > 0.05 && $leaf_added < 20} {
      set input [$leaf findITerm A]
      set source_net [$input getNet]
      set delay_net [odb::dbNet_create $block [$leaf getName]_eco_$leaf_added]
      $delay_net setSigType CLOCK
      lassign [$leaf getLocation] x y
      set cell [odb::dbInst_create $block $buffer_master [$leaf getName]_eco_delay_$leaf_added]
      $cell setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $source_net
      [$cell findITerm X] connect $delay_net
      $input disconnect
      $input connect $delay_net
      touch $source_net
      touch $delay_net
      incr leaf_added
      set before $gap
      set gap [expr {$axi_mean - [tcl::mathop::+ {*}[lmap pin $pins {mid_arrival $pin}]] / [llength $pins]}]
      if {$gap >= $before} {
        break
      }
    }
    utl::info FLW 218 [format "%s: %d AXI registers %.3f ns ahead of the AXI mean, now %.3f ns, %d buffers added." \
      [$leaf getName] [llength $pins] $first_gap $gap $leaf_added]
  }
}

# STRONGER DRIVERS
# A driver is swapped for the next size of its kind. One that has no stronger size gets a sg13g2_buf_8 beside it
# that takes over all its loads, so that the long wire hangs on the buffer.
proc stronger_master {master} {
  global db
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> kind size]} {
    return NULL
  }
  foreach next {2 4 8 16} {
    if {$next > $size && [$db findMaster ${kind}_$next] ne "NULL"} {
      return [$db findMaster ${kind}_$next]
    }
  }
  return NULL
}

proc buffer_after {driver} {
  global block db
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    return ""
  }
  set net [$output getNet]
  set name eco_drive_buf_[llength [$block getInsts]]
  set driver_net [odb::dbNet_create $block ${name}_in]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $output disconnect
  $output connect $driver_net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  touch $net
  touch $driver_net
  return $buffer
}

# Swaps or buffers a driver. Returns 1 if the driver was changed.
# LONG WIRES
# The Liberty capacitance limit is the same 0.3 pF for every size, so no driver size repairs a net whose wire alone
# is over it. repair_design splits such a net by its own wire estimate, and the pieces come out longer than they
# read: at the top in the ECO of make signoff at 99412fa the configuration nets from the centre column to u_chan0's
# west pins, 1.8 mm long, were split once per round, and after three rounds sg13g2_buf_1 repeaters drove 1.0 mm
# each, 455 fF extracted at slow, where sign-off failed them. Where ECO_REPEATER_SPACING is set, a driver whose
# loads lie together more than that far away gets a row of sg13g2_buf_8 repeaters on the line to them, one per
# spacing, and the loads keep their net. The macro input slew repair strengthens drivers through the same step, so
# at the top the long nets to the partitions' input pins get repeaters too: in a trial on the routed top of that
# run, 33 drivers got 3 to 9 repeaters over 1.5 to 3.6 mm, and the first check round found no pin over the limits.
proc repeat_wire {driver} {
  global block db
  set spacing [expr {[info exists ::env(ECO_REPEATER_SPACING)] && $::env(ECO_REPEATER_SPACING) ne "" ? \
    $::env(ECO_REPEATER_SPACING) : 0}]
  if {$spacing <= 0} {
    return 0
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "" || [llength [[$output getNet] getBTerms]] > 0} {
    return 0
  }
  set net [$output getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set cluster [ord::microns_to_dbu 100.0]
  if {[lindex $xs end] - [lindex $xs 0] > $cluster || [lindex $ys end] - [lindex $ys 0] > $cluster} {
    return 0
  }
  lassign [$driver getLocation] driver_x driver_y
  set load_x [lindex $xs [expr {[llength $xs] / 2}]]
  set load_y [lindex $ys [expr {[llength $ys] / 2}]]
  set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  set count [expr {int(ceil($distance / double([ord::microns_to_dbu $spacing]))) - 1}]
  if {$count < 1} {
    return 0
  }
  set upstream $output
  $output disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set name eco_repeater_[llength [$block getInsts]]
    set piece [odb::dbNet_create $block ${name}_in]
    $upstream connect $piece
    touch $piece
    set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    set fraction [expr {double($index) / ($count + 1)}]
    $repeater setLocation [expr {int($driver_x + $fraction * ($load_x - $driver_x))}] \
      [expr {int($driver_y + $fraction * ($load_y - $driver_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $piece
    set upstream [$repeater findITerm X]
  }
  $upstream connect $net
  touch $net
  utl::info FLW 217 [format "%s: %d repeaters over %.0f um to %d loads." [$driver getName] $count \
    [ord::dbu_to_microns $distance] [llength $xs]]
  return 1
}

proc strengthen {driver} {
  if {[repeat_wire $driver]} {
    return 1
  }
  set master [stronger_master [$driver getMaster]]
  if {$master ne "NULL"} {
    $driver swapMaster $master
    return 1
  }
  return [expr {[buffer_after $driver] ne ""}]
}

# MACRO INPUT SLEW
# The SRAM inputs allow 0.6 ns of slew at slow, and a few small cells drive them over 350 um of wire. Each driver of
# such a pin is made stronger until the slew is below 0.5 ns. In chan-route-4 a sg13g2_o21ai_1, which has no
# stronger size, left u_bank_b/u_ram0 A_DIN[8] at 0.768 ns, so such a driver is buffered instead.
if {"design" in $fixes} {
  set changed 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
      for {set round 0} {$round < 4 && [get_property [get_pins $pin_name] slew_max] > 0.5} {incr round} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [[$driver getMaster] isBlock] || ![strengthen $driver]} {
          break
        }
        incr changed
      }
    }
  }
  utl::info FLW 188 "$changed drivers of macro inputs made stronger."
}

# DRIVERS OVER THE LIMITS
# Nets that the extraction shows over the slew or capacitance limit get a stronger driver first, which keeps the
# extracted wire, and a buffer where there is no stronger size. Clock nets are left to the clock fixes. The limits
# are the standard cells' Liberty defaults, 0.3 pF and 2.5074 ns, and the SRAMs' tighter pin limits.
proc limit_violators {} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc violating_drivers {} {
  global block
  set drivers {}
  foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [driver_of $db_net]
    if {$driver ne "" && ![[$driver getMaster] isBlock]} {
      dict set drivers [$driver getName] $driver
    }
  }
  return [dict values $drivers]
}

# A round on a routed and extracted database that is already inside the limits, and meets setup where the round
# repairs setup too, changes nothing and writes nothing. The setup repair of the first session judges its edits
# before they are routed: on the top of exc-route-6 it ended at +0.056 ns, and the extraction after routing read
# -0.004 ns, as sign-off did. So a check round that repairs setup also stops only on the extraction's own slack,
# once that meets ECO_SETUP_TARGET.
if {"electrical" in $fixes} {
  set over [limit_violators]
  set setup_slack [sta::worst_slack_cmd max]
  set setup_met [expr {!("setup" in $fixes) || $setup_slack >= $::env(ECO_SETUP_TARGET) * 1e-9}]
  if {[llength $over] == 0 && $setup_met} {
    utl::info FLW 196 [format "ECO check at %s: no pin over the slew or capacitance limits, worst setup slack %.3f ns." \
      $corner [expr {$setup_slack * 1e9}]]
    close [open $::env(ECO_CLEAN) w]
    exit
  }
  utl::info FLW 198 [format "ECO check at %s: %d pins over the slew or capacitance limits %s, worst setup slack %.3f ns." \
    $corner [llength $over] [lrange $over 0 9] [expr {$setup_slack * 1e9}]]
}

if {"design" in $fixes || "electrical" in $fixes} {
  set changed 0
  for {set round 0} {$round < 4} {incr round} {
    set count 0
    foreach driver [violating_drivers] {
      incr count [strengthen $driver]
    }
    incr changed $count
    if {$count == 0} {
      break
    }
  }
  utl::info FLW 195 "$changed drivers over the limits made stronger or buffered."

  # REPAIRS
  # repair_design judges the nets that it creates by estimate. In chan-route-4 its repeater wire8204 was estimated at
  # 270 fF and extracted at 334 fF, and nets over 150 fF came out a median 1.32 times their placement estimate, so
  # it works to limits ECO_DESIGN_MARGIN percent inside the Liberty ones. What still comes out over a limit is
  # caught by the next round's extraction.
  repair_design -cap_margin $::env(ECO_DESIGN_MARGIN) -slew_margin $::env(ECO_DESIGN_MARGIN) -verbose
}
# Release 1.1 holds setup to ECO_SETUP_TARGET at sign-off, and rerouting the edited nets moves their slack by a few
# ps, so setup is repaired to 0.05 ns beyond it, and hold repair keeps it. Gates are not cloned,
# since a cloned clock cell splits a clock from its definition.
# In a check round, the cells that the repair changes lose their nets' extracted parasitics and are judged by wire
# load, which reads them faster than they route: on exc-route-6 a pin swap read +0.056 ns and extracted at -0.004
# and -0.012 ns. There the round only sizes cells, to ECO_CHECK_SETUP_MARGIN in its own view.
if {"setup" in $fixes && "electrical" in $fixes} {
  repair_timing -setup -setup_margin $::env(ECO_CHECK_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap -skip_buffering \
    -verbose
} elseif {"setup" in $fixes} {
  repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_TARGET) + 0.05}] -skip_gate_cloning -verbose
}
if {"hold" in $fixes} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_TARGET) -verbose
}

# LEGALIZE
# Only new and resized cells move. Every net on a new or resized cell is routed again, and on a kept cell every
# net that a pin left or joined.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    set old_nets [dict get $before_nets $name]
    set changed 0
    dict for {pin net_name} [pin_nets $inst] {
      set old_name [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
      if {$net_name ne $old_name} {
        set changed 1
        foreach moved [list $net_name $old_name] {
          if {$moved ne "" && [set moved_net [$block findNet $moved]] ne "NULL"} {
            touch $moved_net
          }
        }
      }
    }
    incr swapped $changed
  } else {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

utl::info FLW 183 "ECO at $corner: [dict size $touched] nets to route again, $swapped kept cells reconnected."
foreach kind {max min} {
  utl::info FLW 184 [format "ECO at %s, %s: worst slack %.3f ns." $corner $kind [expr {[sta::worst_slack_cmd $kind] * 1e9}]]
}

# ROUTE
# The trunk's nets carry a wide rule. In the fast session of exc-route-12t the router repaired their old wires in
# place and left five of them open (DRT-0206), so in each session their wires are taken up and routed again whole
# from the guides, as in the route stage.
if {[info exists ::env(ECO_REROUTE_RULE)] && $::env(ECO_REROUTE_RULE) ne ""} {
  set rerouted 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::env(ECO_REROUTE_RULE)} {
      touch $net
      incr rerouted
    }
  }
  utl::info FLW 215 "ECO at $corner: $rerouted nets of the rule $::env(ECO_REROUTE_RULE) routed again whole."
}
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_DIR)/eco_route_${corner}_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again, so diodes go in and the router passes once more.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_antennas
write_db $::env(ECO_OUT)
