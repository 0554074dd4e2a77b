# Diodes for antenna violations after detailed routing. Each violating pin gets a sg13g2_antennanp at the pin, the
# diodes are legalized with every other cell locked, and their nets are routed again. Beside the cell's origin, the
# diode of an SRAM input went far off in legalization and did not help. repair_antennas is not used here: on the
# database with the removed diodes' numbers free it crashed in setDiodeLoc, and the diode names below stay apart
# from its own. Routing can break the rule on other nets, so this repeats for ECO_ANTENNA_ROUNDS rounds.
proc antenna_violations {report} {
  set violations {}
  set net ""
  set pin ""
  set source [open $report]
  while {[gets $source line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set violations [list $net $pin] 1
    }
  }
  close $source
  return [dict keys $violations]
}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set report $::env(ECO_DIR)/rs_eco_antennas_$round.rpt
  check_antennas -report_file $report
  set violations [antenna_violations $report]
  if {![llength $violations]} {
    break
  }
  set nets {}
  set new_diodes {}
  foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $slash < 0 || $inst eq "NULL"} {
      utl::warn FLW 385 "Antenna violation on $net_name at $pin_name: no cell to put a diode beside."
      continue
    }
    while {[$block findInst rs_eco_antenna_$diodes] ne "NULL"} {
      incr diodes
    }
    set diode [odb::dbInst_create $block $diode_master rs_eco_antenna_$diodes]
    lassign [$inst getLocation] x y
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL"} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$found} {
        set x $pin_x
        set y $pin_y
      }
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend new_diodes $diode
    dict set nets $net_name $net
    incr diodes
  }

  # LEGALIZE
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # ROUTE
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 386 "Antenna round $round: [llength $violations] violations, [llength $new_diodes] diodes, [dict size $nets] nets routed again."
  global_route -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_DIR)/rs_eco_antennas.rpt
