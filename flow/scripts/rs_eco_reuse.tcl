source [file join [file dirname [info script]] rs_eco_common.tcl]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# SCAN-ENABLE AND RESET PLACES
# Each new flop whose scan-enable or reset pin hangs on the root net takes the nearest net of that tree which fed
# old flops and has room under the fanout limit, within ECO_REUSE_REACH um. The rest stay on the root net for
# repair_design, and tree buffers left without loads go.
set reach [expr {$::env(ECO_REUSE_REACH) * 1000}]
set slots {}
set handle [open $::env(ECO_SLOTS)]
while {[gets $handle line] >= 0} {
  lassign $line pin name
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set slots $pin $name $net
  }
}
close $handle
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}
set moved 0
foreach pin {SCE RESET_B} {
  if {![dict exists $slots $pin]} {
    continue
  }
  set candidates {}
  dict for {name net} [dict get $slots $pin] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lappend candidates [list $net {*}[$driver getLocation]]
  }
  foreach inst [$block getInsts] {
    if {![string match $::env(ECO_INSTANCE)/* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [$iterm getNet]
    if {[driver_of $root] ne "" && [string match sg13g2_buf* [[[driver_of $root] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance $reach
    foreach candidate $candidates {
      lassign $candidate net cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance && [load_count $net] < 8} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach pin {SCE RESET_B} {
    if {![dict exists $slots $pin]} {
      continue
    }
    dict for {name net} [dict get $slots $pin] {
      if {[$block findNet $name] eq "NULL" || [load_count $net] > 0} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict unset slots $pin $name
      incr removed
      if {$input ne "NULL" && [load_count $input] == 0 && [driver_of $input] ne ""} {
        dict set slots $pin [$input getName] $input
        set again 1
      }
    }
  }
}
utl::info FLW 380 "$moved scan-enable and reset pins of new flops moved to the old trees' nets, $removed buffers left without loads removed."
write_db $::env(ECO_OUT)
