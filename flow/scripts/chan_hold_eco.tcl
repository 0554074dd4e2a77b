# CORNERS AND PARASITICS
# Hold is repaired on the router's own extraction, one SPEF for both corners, because the estimates that the
# global-route repair used left the FIFO's byte-mask inputs short after detailed routing.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(LAYERS_TCL)

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -verbose

# Only the new and resized cells move. Their nets lose their wires, so the router takes them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 171 "Hold ECO: [dict size $touched] nets to route again."
global_connect
global_route -end_incremental

# ROUTE AND FILL
set route_args [list -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The rerouted nets can break the antenna rule again, so diodes go in and the router passes once more.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
write_db $::env(ECO_DIR)/6_1_fill.odb
