foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(FASTROUTE_TCL)
if {$::env(LAYERS_TCL) ne ""} {
  source $::env(LAYERS_TCL)
}
if {![grt::have_routes]} {
  utl::error FLW 382 "$::env(ECO_ODB) has no global routes."
}

# DETAILED ROUTE
# The database carries the guides of the global route stage. The routed result is kept before the antenna rounds.
set route_args [list -output_drc $::env(ECO_DIR)/rs_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
write_db $::env(ECO_DIR)/7_7_route_drt.odb

# ANTENNAS
source [file join [file dirname [info script]] rs_eco_antennas.tcl]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
set report [open $::env(ECO_DIR)/rs_eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 381 "Detailed route: $violations violations left."
write_db $::env(ECO_OUT)
