foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
if {$::env(LAYERS_TCL) ne ""} {
  source $::env(LAYERS_TCL)
}

# REROUTE
# The repair sessions list every net whose pins changed or moved. Each is taken off and put back on one of its
# pins inside the incremental window, so global routing sees it as changed, and loses its old wires.
set names [lsort -unique [split [string trim [read [open $::env(ECO_TOUCHED)]]] "\n"]]
remove_fillers
global_route -start_incremental
set count 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr count
}
global_connect
global_route -end_incremental
utl::info FLW 185 "ECO: $count nets routed again."

set route_args [list -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again, so diodes go in and the router passes once more.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
write_db $::env(ECO_DIR)/6_1_fill.odb
