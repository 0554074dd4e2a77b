set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# MACRO CLOCK ADVANCE
# The tree balances the macro branch to the registers with chains of delay buffers. MACRO_ADVANCE_BUFFERS of each
# chain are taken out, which clocks the macros that much ahead of the registers.
set removed_per_chain $::env(MACRO_ADVANCE_BUFFERS)
set heads {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set upstream [driver_of [[$inst findITerm A] getNet]]
  if {$upstream eq "" || ![string match delaybuf_* [$upstream getName]]} {
    lappend heads $inst
  }
}
set removed 0
foreach buffer $heads {
  for {set count 0} {$count < $removed_per_chain && $buffer ne ""} {incr count} {
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    set next ""
    if {[llength $loads] == 1 && [string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
      set next [[lindex $loads 0] getInst]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr removed
    set buffer $next
  }
}
utl::info FLW 154 "Macro clock branch: $removed delay buffers removed from [llength $heads] chains."

# CHAIN END LATCHES
# A chain's end latch launches scan_out on the falling edge, which leaves about 0.7 ns of the 40% budget in func.
# The placer draws the end latches to the scan_out pins, far from the rest of their clock net, which makes them
# late. The end latches on one clock net get a buffer of their own at their centre, fed from the first net up the
# tree that brings them to 0.1 ns ahead of the mean arrival, close to it as port registers must stay.
set ::clock_tree_built 1
estimate_parasitics -placement
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set target [expr {[mean_clock_arrival clk_core slow] - 0.1}]
set groups {}
foreach latch [$block getInsts] {
  if {[string match scan_lockup_*_end [$latch getName]]} {
    dict lappend groups [[$latch findITerm GATE_N] getNet] $latch
  }
}
set index 0
dict for {clock_net latches} $groups {
  set x 0
  set y 0
  foreach latch $latches {
    lassign [$latch getLocation] latch_x latch_y
    incr x $latch_x
    incr y $latch_y
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_end_clkbuf_$index]
  $buffer setLocation [expr {$x / [llength $latches]}] [expr {$y / [llength $latches]}]
  $buffer setPlacementStatus PLACED
  set end_net [odb::dbNet_create $block scan_end_clk_$index]
  $end_net setSigType CLOCK
  [$buffer findITerm X] connect $end_net
  foreach latch $latches {
    set gate [$latch findITerm GATE_N]
    $gate disconnect
    $gate connect $end_net
  }
  set source_net $clock_net
  while {1} {
    [$buffer findITerm A] connect $source_net
    estimate_parasitics -placement
    set arrival 0.0
    foreach latch $latches {
      set arrival [expr {max($arrival, [get_property [get_pins [$latch getName]/GATE_N] arrival_max_rise])}]
    }
    set upper_driver [driver_of $source_net]
    if {$arrival <= $target || $upper_driver eq "" || ![string match clkbuf_* [$upper_driver getName]]} {
      break
    }
    [$buffer findITerm A] disconnect
    set source_net [[$upper_driver findITerm A] getNet]
  }
  utl::info FLW 153 [format "%d chain end latches clocked by scan_end_clkbuf_%d from %s, at %.3f ns against %.3f ns." \
    [llength $latches] $index [$source_net getName] $arrival [expr {$target + 0.1}]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS ON THE TREE
# The port delays follow the built tree's mean arrival, so the flow SDC is read again from the project root
# before any repair. ORFS has cleared SDC_FILE by this stage.
estimate_parasitics -placement
set stage_dir [pwd]
cd $::env(BACKEND_ROOT)
read_sdc $::env(BACKEND_SDC)
cd $stage_dir
set_propagated_clock [all_clocks]

# CHAINS AND USEFUL SKEW
# Where the level asks for them (the top), the rebuffer chains that placement's repair left are removed, the
# registers in USEFUL_SKEW_REGS are clocked later by one USEFUL_SKEW_CELL, and the chains that the repair below
# strings are removed again and setup is repaired once more without buffering.
source [file join [file dirname [info script]] timing_moves.tcl]
set chain_length [expr {[info exists ::env(REMOVE_BUFFER_CHAINS)] ? $::env(REMOVE_BUFFER_CHAINS) : 0}]
if {$chain_length > 0} {
  remove_buffer_chains $chain_length
}
if {[info exists ::env(USEFUL_SKEW_REGS)] && $::env(USEFUL_SKEW_REGS) ne ""} {
  estimate_parasitics -placement
  lassign [register_slack $::env(USEFUL_SKEW_REGS)] slack_in slack_out
  utl::info FLW 213 [format "Before useful skew: worst setup slack %.3f ns at the registers' inputs, %.3f ns from their outputs." \
    $slack_in $slack_out]
  useful_skew $::env(USEFUL_SKEW_REGS) $::env(USEFUL_SKEW_CELL) $::env(USEFUL_SKEW_FANOUT)
  detailed_placement
  estimate_parasitics -placement
  lassign [register_slack $::env(USEFUL_SKEW_REGS)] slack_in slack_out
  utl::info FLW 213 [format "After useful skew: worst setup slack %.3f ns at the registers' inputs, %.3f ns from their outputs." \
    $slack_in $slack_out]
}

# REPAIR
repair_timing_helper
if {$chain_length > 0 && [remove_buffer_chains $chain_length] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_gate_cloning -skip_buffering
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# HOLD BUFFER AREA
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
utl::info FLW 151 [format "Hold buffers %.0f um2 of %.0f um2 of cells (%.1f%%)." $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  utl::info FLW 152 [format "After the tree, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns." $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
