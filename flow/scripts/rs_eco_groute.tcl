source [file join [file dirname [info script]] rs_eco_common.tcl]
read_db $::env(ECO_ODB)

# The nets that changed against the routed start lose their wires. The global router then routes every net
# without wires, the changed and the new ones, over the wires of the others. An incremental route in a fresh
# session routed nothing (GRT-0009, 0 nets), since the router keeps no grid in the database.
source $::env(FASTROUTE_TCL)
if {$::env(LAYERS_TCL) ne ""} {
  source $::env(LAYERS_TCL)
}
set changed [changed_nets $::env(ECO_ORIGINAL)]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 360 "[llength $changed] changed nets to route again."
global_route -allow_congestion -verbose
write_db $::env(ECO_OUT)
