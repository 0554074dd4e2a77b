# The cells that the ECO's stages added take the prefix rs_eco_ (name_eco_cells) before the final stage, whose
# sessions read an extraction written by an earlier session and so need the names to stay as they are.
source [file join [file dirname [info script]] rs_eco_common.tcl]
read_db $::env(ECO_ODB)
set start {}
set snapshot [open $::env(ECO_ORIGINAL)]
while {[gets $snapshot line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $snapshot
utl::info FLW 395 "[name_eco_cells $start $::env(ECO_INSTANCE)] cells of the ECO named rs_eco_*."
write_db $::env(ECO_OUT)
