read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# MARKED CELLS
# Every cell whose name matches PICTURE_MARK, and every cell that the start state (PICTURE_ORIGINAL) lacks.
set known {}
if {[info exists ::env(PICTURE_ORIGINAL)] && $::env(PICTURE_ORIGINAL) ne ""} {
  set snapshot [open $::env(PICTURE_ORIGINAL)]
  while {[gets $snapshot line] >= 0} {
    dict set known [lindex $line 0] 1
  }
  close $snapshot
}
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {[string match $::env(PICTURE_MARK) $name] || ([dict size $known] && ![dict exists $known $name])} {
    gui::highlight_inst $name 0
    incr marked
  }
}
puts "$marked cells marked"

# VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
