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
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source /opt/signoff/sdc.tcl

# Fill comes out so that new cells find room, and goes back in after routing.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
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
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set fixes $::env(ECO_FIXES)

# CLOCK SINKS ON BRANCH NETS
# The tree builder leaves a few registers on nets that also drive clock buffers, where the wire to them is long
# and their clock slew breaks the 150 ps limit. Each moves to the nearest leaf net of the same tree, since a
# leaf of a gated tree would change its function.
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
    if {$feeds_buffers} {
      lappend branches $net
    } elseif {[string match clkbuf_leaf_* [$driver getName]]} {
      lappend leaves $net
    }
  }
  set moved 0
  foreach net $branches {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
        continue
      }
      lassign [$inst getLocation] x y
      set root [tree_root $net]
      set nearest ""
      foreach leaf $leaves {
        if {[tree_root $leaf] ne $root} {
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
# net of its own tree, within 300 um, whose arrival brings the latch nearest 0.1 ns ahead of the mean.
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
    set best_error [expr {abs([get_property [get_pins $latch_pin] arrival_max_rise] - $target)}]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $end_net} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [distance $driver $x $y] > [ord::microns_to_dbu 300.0]
          || [tree_root $net] ne $root} {
        continue
      }
      $input disconnect
      $input connect $net
      set error [expr {abs([get_property [get_pins $latch_pin] arrival_max_rise] - $target)}]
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
    utl::info FLW 182 [format "%s fed from %s, latch %.3f ns from %.3f ns." [$buffer getName] [$best getName] \
      $best_error $target]
  }
}

# REPAIRS
if {"design" in $fixes} {
  repair_design -verbose
}
if {"setup" in $fixes} {
  repair_timing -setup -setup_margin 0.0 -verbose
}
if {"hold" in $fixes} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
}

# LEGALIZE
# Only new and resized cells move. Every net on a new, resized or moved cell is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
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

set list_file [open $::env(ECO_TOUCHED) a]
foreach name [dict keys $touched] {
  puts $list_file $name
}
close $list_file
utl::info FLW 183 "ECO at $corner: [dict size $touched] nets to route again."
foreach kind {max min} {
  utl::info FLW 184 [format "ECO at %s, %s: worst slack %.3f ns." $corner $kind [expr {[sta::worst_slack_cmd $kind] * 1e9}]]
}
write_db $::env(ECO_OUT)
