source [file join [file dirname [info script]] rs_eco_common.tcl]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# CELLS AGAINST THE START
# Added, removed, resized and moved cells by name, fill left out, for the sign-off's [frozen] exceptions.
set original {}
set snapshot [open $::env(ECO_ORIGINAL)]
while {[gets $snapshot line] >= 0} {
  dict set original [lindex $line 0] [lrange $line 1 2]
}
close $snapshot
set lists {added {} removed {} resized {} moved {}}
set areas {added 0.0 removed 0.0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $original $name]} {
    dict lappend lists added $name
    dict set areas added [expr {[dict get $areas added] + [cell_area $inst]}]
    continue
  }
  lassign [dict get $original $name] master location
  dict unset original $name
  if {$master ne [[$inst getMaster] getName]} {
    dict lappend lists resized $name
  }
  if {$location ne [$inst getLocation]} {
    dict lappend lists moved $name
  }
}
set db [ord::get_db]
dict for {name state} $original {
  dict lappend lists removed $name
  set master [$db findMaster [lindex $state 0]]
  dict set areas removed [expr {[dict get $areas removed] + [ord::dbu_to_microns [$master getWidth]] * \
    [ord::dbu_to_microns [$master getHeight]]}]
}

# A cell of the new module that has the name of an old one counts as removed and added.
foreach name [dict get $lists moved] {
  if {[string match $::env(ECO_INSTANCE)/* $name]} {
    dict lappend lists removed $name
    dict lappend lists added $name
  }
}
dict set lists moved [lsearch -all -inline -not [dict get $lists moved] $::env(ECO_INSTANCE)/*]
dict for {kind names} $lists {
  set file [open $::env(ECO_DIR)/cells_$kind.txt w]
  puts $file [join [lsort $names] \n]
  close $file
}
utl::info FLW 390 [format "Against the start: %d cells added, %d removed, %d resized, %d moved (%s); %.1f um2 removed, %.1f um2 added." \
  [llength [dict get $lists added]] [llength [dict get $lists removed]] [llength [dict get $lists resized]] \
  [llength [dict get $lists moved]] [lrange [dict get $lists moved] 0 9] [dict get $areas removed] [dict get $areas added]]
