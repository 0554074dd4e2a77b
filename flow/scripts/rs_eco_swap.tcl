source [file join [file dirname [info script]] rs_eco_common.tcl]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix "$::env(ECO_INSTANCE)/"
set rs_ports {}
set rs_cells {}
source $::env(ECO_CELLS)

# START STATE
# Every cell's master, place and pin nets as the routed database has them. The later stages compare against it to
# find the nets that must be routed again.
set snapshot [open $::env(ECO_ORIGINAL) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  puts $snapshot [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}
close $snapshot

# OLD MODULE
set removed {}
set old_area 0.0
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    dict set removed [$inst getName] $inst
    set old_area [expr {$old_area + [cell_area $inst]}]
  }
}
set old_cells [dict size $removed]
utl::info FLW 310 [format "%s: %d cells, %.1f um2 in the routed database." $::env(ECO_INSTANCE) $old_cells $old_area]

# OUTPUT BOUNDARY
# Each output bit of the module reaches its partition net through the port buffers that repair put in. The net
# that the old module drives at the head of that path is the one the new module must drive.
set output_nets {}
foreach {bit direction parent} $rs_ports {
  if {$direction ne "output"} {
    continue
  }
  set net [$block findNet $parent]
  if {$net eq "NULL"} {
    utl::error FLW 311 "No net $parent for output $bit."
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $removed [$driver getName]]} {
      break
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      utl::error FLW 312 "Output $bit reaches [$driver getName] before the module."
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set output_nets $bit $net
}

# SCAN CHAINS
# The old module's flops leave their chains, and the element after each gap takes the chain from the element
# before it. The buffers and delay cells that held the old links are left without loads and go below.
set chains {}
foreach bit [chain_bits] {
  dict set chains $bit [trace_chain $bit]
}
set relinked 0
dict for {bit elements} $chains {
  set before [flop_count $elements]
  set feed [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set gap 0
  set kept {}
  foreach element $elements {
    lassign $element inst link
    if {[dict exists $removed [$inst getName]]} {
      set gap 1
      continue
    }
    if {$gap} {
      $link disconnect
      $link connect $feed
      incr relinked
    }
    set gap 0
    set feed [output_net $inst]
    lappend kept $element
  }
  dict set chains $bit $kept
  set last [lindex $kept end-1 0]
  if {[string match $::env(SCAN_NOT_LAST) [$last getName]]} {
    utl::error FLW 313 "Chain $bit would end on [$last getName]."
  }
  utl::info FLW 314 "Chain $bit: $before flops before, [flop_count $kept] without the old module."
}
utl::info FLW 315 "$relinked chain links taken past the old module."

# CELLS THAT SERVED THE OLD MODULE
# Buffers, inverters, delay cells, ties and diodes whose every load is gone with the old module follow it, until
# none is left. A diode is no load. Clock cells stay for the clock stage, which hangs the new registers on them.
proc live_loads {net removed self} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $self && ![dict exists $removed [$inst getName]] && ![$iterm isOutputSignal]
        && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

# The nets on the old flops' scan-enable and reset pins are kept with their buffers, so that the new flops can
# take the places that the old ones leave on those trees (rs_eco_reuse.tcl).
set slot_file [open $::env(ECO_SLOTS) w]
foreach inst [dict values $removed] {
  foreach pin {SCE RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $slot_file [list $pin [[$iterm getNet] getName]]
    }
  }
}
close $slot_file
set ::slot_nets {}
foreach inst [dict values $removed] {
  foreach pin {SCE RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr ::slot_nets [[$iterm getNet] getName]
    }
  }
}

# The nets that feed the module's inputs are the function's, whatever drives them.
set boundary {}
foreach {bit direction parent} $rs_ports {
  if {$direction eq "input" && [$block findNet $parent] ne "NULL"} {
    lappend boundary [$block findNet $parent]
  }
}
set serving_kinds {^sg13g2_(buf|inv|dlygate|tiehi|tielo|antennanp)}
set serving {}
while {1} {
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $removed $name] || ![regexp $serving_kinds [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    set outputs {}
    set clock 0                    ;# clock cell, port buffer, or driver of a module input
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend nets $net
      # A port's buffer stays for the cells that take its place (scan_in[2]'s input1025 in chan-eco-6).
      if {[llength [$net getBTerms]] > 0} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    foreach net $outputs {
      if {$net in $boundary} {
        set clock 1
      }
      if {[info exists ::slot_nets] && [dict exists $::slot_nets [$net getName]]} {
        set clock 1
      }
    }
    if {$clock || [llength $nets] == 0} {
      continue
    }
    # A diode goes with its net, a driving cell once its outputs feed nothing that stays.
    set dead 1
    foreach net [expr {[llength $outputs] ? $outputs : $nets}] {
      if {[live_loads $net $removed $inst]} {
        set dead 0
      }
    }
    if {$dead && [llength $outputs] == 0} {
      foreach net $nets {
        if {[driver_of $net] ne "" && ![dict exists $removed [[driver_of $net] getName]]} {
          set dead 0
        }
      }
    }
    if {$dead} {
      dict set removed $name $inst
      dict incr serving [regsub {_\d+$} [[$inst getMaster] getName] {}]
      set found 1
    }
  }
  if {!$found} {
    break
  }
}
utl::info FLW 316 "Cells that served only the old module: [expr {[dict size $removed] - $old_cells}] ($serving)."

# Loads outside that a removed buffer still drives move to its input. Anything else the old module drove must be
# one of its outputs.
foreach {name inst} $removed {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![live_loads $net $removed $inst] || $net in [dict values $output_nets]} {
      continue
    }
    set input [$inst findITerm A]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$input getNet] eq "NULL"} {
      utl::error FLW 317 "$name drives [$net getName], which stays, and is no buffer."
    }
    foreach load [$net getITerms] {
      if {![dict exists $removed [[$load getInst] getName]] && [$load isInputSignal]} {
        $load disconnect
        $load connect [$input getNet]
      }
    }
  }
}

# REMOVE
set removed_area 0.0
set touched {}
dict for {name inst} $removed {
  set removed_area [expr {$removed_area + [cell_area $inst]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set dropped_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
utl::info FLW 318 [format "Removed %d cells (%.1f um2) and %d nets." [dict size $removed] $removed_area $dropped_nets]

# HIERARCHY
# The database keeps the partition's module hierarchy, and OpenSTA finds a flat net or cell named
# u_resampler/<name> through the module instance u_resampler. The emptied module therefore stays and takes the new
# cells, and a deeper name (the new gate's u_resampler/u_history_gate/u_gate) gets module instances of its own
# under it. In chan-eco-6 the swap took the module out instead, and every session that read a SPEF afterwards left
# about 2,000 of the new nets without parasitics (STA-1650, net not found).
set top_module [$block getTopModule]
set module_inst [$top_module findModInst $::env(ECO_INSTANCE)]
if {$module_inst eq "NULL"} {
  utl::error FLW 325 "No module instance $::env(ECO_INSTANCE) in the hierarchy."
}
if {[llength [[$module_inst getMaster] getInsts]] > 0} {
  utl::error FLW 326 "[[$module_inst getMaster] getName] still holds [llength [[$module_inst getMaster] getInsts]] cells."
}
proc module_of {name} {
  global block module_inst
  set parts [split $name /]
  set current $module_inst
  foreach part [lrange $parts 1 end-1] {
    set module [$current getMaster]
    set child [$module findModInst $part]
    if {$child eq "NULL"} {
      set child_module [odb::dbModule_create $block "rs_eco_[$module getName]_$part"]
      set child [odb::dbModInst_create $module $child_module $part]
    }
    set current $child
  }
  return [$current getMaster]
}

# DIODE NAMES
# The start's diodes keep their names, so that [frozen] finds them where they were. repair_antennas names its
# diodes ANTENNA_<count> and crashes when that name is taken, so the ECO's route stage moves the start's diodes
# out of that name space while it repairs (rs_eco_antennas.tcl), and the final stage does so by a session of its
# own (rs_eco_names.tcl).

# NEW MODULE
# Flops become their scan twins with SCE on scan_en, as the floorplan stage's scan replace does. SCD is left for
# the scan stage. A constant gets a tie cell of its own at each load, as the flow's tie repair leaves them.
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable [[$block findBTerm scan_en] getNet]
set input_nets {}
foreach {bit direction parent} $rs_ports {
  if {$direction eq "input"} {
    set net [$block findNet $parent]
    if {$net eq "NULL"} {
      utl::error FLW 319 "No net $parent for input $bit."
    }
    dict set input_nets $bit $net
  }
}
set new_nets {}
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    set net_name $name
    for {set suffix 1} {[$block findNet $net_name] ne "NULL"} {incr suffix} {
      set net_name ${name}_eco$suffix
    }
    dict set new_nets $name [odb::dbNet_create $block $net_name]
  }
  return [dict get $new_nets $name]
}

set added 0
set added_area 0.0
set ties 0
foreach {name master_name pins} $rs_cells {
  if {[dict exists $twins $master_name]} {
    set master_name [dict get $twins $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 320 "No master $master_name for $name."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 321 "$name is still in the database."
  }
  set inst [odb::dbInst_create $block $master $name]
  [module_of $name] addInst $inst
  incr added
  set added_area [expr {$added_area + [cell_area $inst]}]
  foreach {pin target} $pins {
    regexp {^(\w+):(.*)$} $target -> kind value
    switch $kind {
      net {
        set net [new_net $value]
      }
      port {
        if {[dict exists $input_nets $value]} {
          set net [dict get $input_nets $value]
        } else {
          set net [dict get $output_nets $value]
        }
      }
      const {
        set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] ${name}_tie_$pin]
        [module_of ${name}_tie_$pin] addInst $tie
        set net [odb::dbNet_create $block ${name}_tie_${pin}_net]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        incr ties
        incr added
        set added_area [expr {$added_area + [cell_area $tie]}]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  if {[$inst findITerm SCE] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# Each output net of the module must have exactly one driver again.
dict for {bit net} $output_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error FLW 322 "Output $bit: [$net getName] has $drivers drivers."
  }
}
global_connect
utl::info FLW 323 [format "Added %d cells (%.1f um2, %d ties) and %d nets, unplaced." $added $added_area $ties \
  [dict size $new_nets]]
write_db $::env(ECO_OUT)
