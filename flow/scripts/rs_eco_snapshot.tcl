# START STATE OF A LEVEL
# Every cell's master, place and pin nets, in the form that rs_eco_swap.tcl writes for the partition, for a level
# whose ECO only repairs: release 1.1's ECO rounds then run through rs_eco_rounds.tcl, which keeps these cells in
# place and names the new ones rs_eco_*.
source [file join [file dirname [info script]] rs_eco_common.tcl]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set snapshot [open $::env(ECO_ORIGINAL) w]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  puts $snapshot [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
  incr count
}
close $snapshot
utl::info FLW 397 "$count cells of [$block getName] written to $::env(ECO_ORIGINAL)."
