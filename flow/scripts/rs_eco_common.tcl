source [file join [file dirname [info script]] corner_spef.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# SCAN CHAINS
# A chain runs from scan_in through SCD pins, past buffers and delay cells on the scan path, and through lockup
# latches (D) to scan_out. Each element is {instance link_pin}, where link_pin is the SCD or D pin that takes the
# chain from the element before.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[chain_loads [$output getNet]]
      }
    } elseif {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master_name])} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|and2)} $master_name]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

proc trace_chain {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set elements {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0 && [llength $elements] > 0 && [reaches_port $net "scan_out\[$bit\]"]} {
      return $elements
    }
    if {[llength $loads] != 1} {
      utl::error FLW 301 "Chain $bit: [llength $loads] chain loads after [llength $elements] elements."
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    lappend elements [list $inst $iterm]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 302 "Chain $bit: open Q at [$inst getName]."
    }
  }
}

proc chain_bits {} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

proc flop_count {elements} {
  set count 0
  foreach element $elements {
    if {[is_scan_flop [lindex $element 0]]} {
      incr count
    }
  }
  return $count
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

# CHANGED NETS
# The nets that must be routed again against the routed start: every net of a cell that is new, resized or moved,
# the nets that a kept cell's pin left or joined, and the nets of removed cells that stay.
proc changed_nets {original_file} {
  set block [ord::get_db_block]
  set original {}
  set snapshot [open $original_file]
  while {[gets $snapshot line] >= 0} {
    dict set original [lindex $line 0] [lrange $line 1 end]
  }
  close $snapshot
  set touched {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    set nets [pin_nets $inst]
    if {![dict exists $original $name]} {
      foreach net [dict values $nets] {
        dict set touched $net 1
      }
      continue
    }
    lassign [dict get $original $name] master location old_nets
    dict unset original $name
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      foreach net [concat [dict values $nets] [dict values $old_nets]] {
        dict set touched $net 1
      }
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $nets] [dict keys $old_nets]]] {
      set now [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
      set before [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
      if {$now ne $before} {
        foreach net [list $now $before] {
          if {$net ne ""} {
            dict set touched $net 1
          }
        }
      }
    }
  }
  dict for {name state} $original {
    foreach net [dict values [lindex $state 2]] {
      dict set touched $net 1
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Marks nets for the incremental global route that is open: their old wires go, and one pin of each is taken off
# and put back, which the router records as a change.
proc mark_for_route {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# PARASITICS
# Every net by its placement or global-route estimate, and the routed start's extraction for the nets that have
# not changed since. The extraction is read without the changed nets, whose extracted wires no longer fit and
# would replace their estimate. The copy is the session's own, since sessions of one corner may run together.
proc eco_parasitics {kind spef corner original_file} {
  set block [ord::get_db_block]
  set changed [changed_nets $original_file]
  set dropped {}
  foreach net $changed {
    dict set dropped [$net getName] 1
  }
  set own [file join [file dirname $spef] [file tail $spef].[pid]]
  set source [open $spef]
  set sink [open $own w]
  set names {}
  set skip 0
  while {[gets $source line] >= 0} {
    if {$skip} {
      if {$line eq "*END"} {
        set skip 0
      }
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set name [dict get $names $index]
      if {[dict exists $dropped $name] || [$block findNet $name] eq "NULL"} {
        set skip 1
        continue
      }
    }
    puts $sink $line
  }
  close $source
  close $sink
  estimate_parasitics -$kind
  # Coupling to the removed nets is not found and drops out.
  foreach id {1647 1648 1650 1652 1654} {
    suppress_message STA $id
  }
  read_spef [corner_spef $own $corner]
  foreach id {1647 1648 1650 1652 1654} {
    unsuppress_message STA $id
  }
  file delete $own $own.$corner
  return $changed
}

# Cells of the routed start that are still as they were, by name, master and place.
proc unchanged_cells {original_file} {
  set block [ord::get_db_block]
  set cells {}
  set snapshot [open $original_file]
  while {[gets $snapshot line] >= 0} {
    lassign $line name master location
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      lappend cells $inst
    }
  }
  close $snapshot
  return $cells
}

# ECO CELL NAMES
# Every cell that the start lacks, other than the new module's own and fill, takes the prefix rs_eco_ on the last
# part of its name (u_bank_b/u_ram1/wire12 becomes u_bank_b/u_ram1/rs_eco_wire12, since OpenSTA finds a name through
# its module instances), so that the [frozen] exceptions can name the ECO's cells as *rs_eco_*. start is a dict
# keyed by the start's cell names. A name that matches the regular expression skip counts as new even where the
# start has it, because the start's own cells of such names are renamed away for the moment (the diodes in the
# final stage's sessions). Returns the number of cells renamed.
proc name_eco_cells {start instance {skip ""}} {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller] || ([dict exists $start $name] && ($skip eq "" || ![regexp $skip $name])) || [string match $instance/* $name] \
      || [string match *rs_eco_* $name]} {
      continue
    }
    regexp {^((?:(?:[^\\/]|\\.)+/)*)(.*)$} $name -> path base
    set new_name ${path}rs_eco_$base
    for {set suffix 1} {[[ord::get_db_block] findInst $new_name] ne "NULL"} {incr suffix} {
      set new_name ${path}rs_eco_${base}_$suffix
    }
    $inst rename $new_name
    incr renamed
  }
  return $renamed
}
