# check_antennas sees neither an SRAM's own metal nor the gates inside the partition, so nets across a hardened block's
# edge broke the antenna rule in the GDS while it passed. For the rounds' sessions each block input pin gets a gate
# area that makes check_antennas judge the outside metal against what the inside leaves of the ratio limit:
# - an SRAM input its LEF gate area times (200 - its LEF ANTENNAMAXAREACAR) / 200, since check_antennas counts none of
#   the macro's own metal (up to 82.4 of the 200 here)
# - a partition input the gate area that it drives inside, from ECO_BLOCK_ANTENNAS, times (200 - the inside metal's
#   ratio) / 200, but at least a quarter of it
# The models are put back as the LEFs state them before the database is written.
set rs_eco_block_models {}

proc lef_gate_areas {path} {
  set pins {}
  set pin ""
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set entries {}
      set car 0.0
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {[llength $entries]} {
        dict set pins $pin [list $entries $car]
      }
      set pin ""
    } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA\s+([\d.]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
      lappend entries $area $layer
    } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([\d.]+)} $line -> value]} {
      set car [expr {max($car, $value)}]
    }
  }
  close $source
  return $pins
}

proc set_gate_areas {mterm entries} {
  set tech [[ord::get_db] getTech]
  set model [$mterm createDefaultAntennaModel]
  foreach {area layer} $entries {
    $model addGateAreaEntry $area [$tech findLayer $layer]
  }
}

proc model_block_antennas {} {
  global rs_eco_block_models
  set rs_eco_block_models {}
  set tables {}
  if {[info exists ::env(ECO_BLOCK_ANTENNAS)]} {
    foreach {name path} $::env(ECO_BLOCK_ANTENNAS) {
      dict set tables $name $path
    }
  }
  set modelled 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock]} {
        continue
      }
      set name [$master getName]
      set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
      if {[file exists $lef]} {
        dict for {pin record} [lef_gate_areas $lef] {
          lassign $record entries car
          set mterm [$master findMTerm $pin]
          if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set scaled {}
          foreach {area layer} $entries {
            lappend scaled [expr {$area * (200.0 - $car) / 200.0}] $layer
          }
          set_gate_areas $mterm $scaled
          lappend rs_eco_block_models $mterm $entries
          incr modelled
        }
      } elseif {[dict exists $tables $name]} {
        set source [open [dict get $tables $name]]
        while {[gets $source line] >= 0} {
          lassign $line pin area ratio
          set mterm [$master findMTerm $pin]
          if {$mterm eq "NULL" || $area <= 0.0} {
            continue
          }
          set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
          set_gate_areas $mterm [list [expr {$area * max(0.25, (200.0 - $ratio) / 200.0)}] $layer]
          lappend rs_eco_block_models $mterm {}
          incr modelled
        }
        close $source
      }
    }
  }
  utl::info FLW 397 "Antenna models for $modelled hardened block input pins."
}

proc restore_block_antennas {} {
  global rs_eco_block_models
  foreach {mterm entries} $rs_eco_block_models {
    set_gate_areas $mterm $entries
  }
}
