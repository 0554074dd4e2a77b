set block [ord::get_db_block]

proc port_bit {bterm} {
  regexp {\[(\d+)\]$} [$bterm getName] -> bit
  return $bit
}

# Drops a tie or a buffer chain that is left with nothing to drive.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      return
    }
    set inst [$driver getInst]
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The net at a flop's Q, made if Q is not used by the function.
proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The port or cell above a flop's clock pin once buffers and clock gates are passed. A change of root along a
# chain marks a clock-domain crossing.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

# PORTS
set scan_ins {}
set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    dict set scan_ins [port_bit $bterm] $bterm
  }
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    dict set scan_outs [port_bit $bterm] $bterm
  }
}
set chain_bits [lsort -integer [dict keys $scan_ins]]
if {[info exists ::env(SCAN_CHAIN_BITS)]} {
  set chain_bits $::env(SCAN_CHAIN_BITS)
}
set chain_count [llength $chain_bits]

# FLOPS IN PLACEMENT ORDER
# Flops are grouped by clock root, and within a group they follow a serpentine over bands of 40 um, north to south
# with alternating direction, so that neighbours in a chain stand close together.
set band [ord::microns_to_dbu 40.0]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst [clock_root $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lsort -index 4 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 131 "Only $flop_count scan flops for $chain_count chains."
}

set not_last {}
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}
proc must_not_end {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc add_lockup {name flop} {
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
  set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
  lassign [$flop getLocation] x y
  set latch [odb::dbInst_create $block $latch_master $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $flop]
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out_net
  return $out_net
}

# An AND with the test-mode net after the chain's last latch, so the port is constant in func and mbist and no
# functional path runs through the latch.
proc add_gate {name in_net gate_net near} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
  lassign [$near getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $in_net
  [$gate findITerm B] connect $gate_net
  set out_net [odb::dbNet_create $block ${name}_x]
  [$gate findITerm X] connect $out_net
  return $out_net
}

# Where the level has its own chains behind no gate of the RTL, SCAN_OUT_GATE names the port that gates them.
set gate_net ""
if {[info exists ::env(SCAN_OUT_GATE)]} {
  set gate_port [$block findBTerm $::env(SCAN_OUT_GATE)]
  if {$gate_port eq "NULL" || [$gate_port getNet] eq "NULL"} {
    utl::error FLW 134 "SCAN_OUT_GATE names $::env(SCAN_OUT_GATE), which is no connected port."
  }
  set gate_net [$gate_port getNet]
}

# CHAINS
# One chain per scan_in/scan_out pair. A lockup latch ends each chain before its scan_out and also goes wherever
# a chain passes from one clock root to another.
set lockups 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [lindex $chain_bits $chain]
  set length [expr {($flop_count * ($chain + 1)) / $chain_count - $start}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # A synchronizer's first stage must not end a chain: swap it with the nearest flop before it that may.
  set last [expr {$length - 1}]
  if {[must_not_end [lindex $members $last 2] $not_last]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![must_not_end [lindex $members $index 2] $not_last]} {
        set swap [lindex $members $index]
        lset members $index [lindex $members $last]
        lset members $last $swap
        break
      }
    }
  }

  set in_port [dict get $scan_ins $bit]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$bit"]
    $in_port connect $in_net
  }
  set feed $in_net
  set previous ""
  set root ""
  foreach member $members {
    set flop [lindex $member 3]
    set flop_root [clock_root $flop]
    if {$previous ne "" && $flop_root ne $root} {
      set feed [add_lockup "scan_lockup_${bit}_$lockups" $previous]
      incr lockups
    }
    [$flop findITerm SCD] connect $feed
    set feed [output_net $flop]
    set previous $flop
    set root $flop_root
  }

  # CHAIN END
  set out_port [dict get $scan_outs $bit]
  set port_net [$out_port getNet]
  set end_net [add_lockup "scan_lockup_${bit}_end" $previous]
  if {$gate_net ne ""} {
    set end_net [add_gate "scan_out_gate_$bit" $end_net $gate_net [$block findInst "scan_lockup_${bit}_end"]]
  }
  if {$port_net ne "NULL"} {
    $out_port disconnect
    remove_dead_driver $port_net
  }
  $out_port connect $end_net
  utl::info FLW 132 "Scan chain $bit: $length flops, first [lindex $members 0 2], last [lindex $members end 2]."
}
utl::info FLW 133 "Scan stitch: $flop_count flops in $chain_count chains, $lockups lockup latches inside chains."
