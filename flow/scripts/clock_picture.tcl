# A level's clock_core tree at slow, from the whole sign-off run's database and extraction in the functional
# mode: the tree viewer's drawing, each sink at its arrival, and the layout with the clock nets and clock cells
# alone. The top draws its partitions as their timing views, so its drawing ends at their clock pins.
foreach lib $::env(PICTURE_LIBS) {
  read_liberty $lib
}
read_db $::env(PICTURE_ODB)
read_spef $::env(PICTURE_SPEF)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PICTURE_SDC)
set_propagated_clock [all_clocks]
report_clock_min_period
save_clocktree_image -width 1600 -height 900 -clock clk_core $::env(PICTURE_TREE_PNG)

set die [[ord::get_db_block] getDieArea]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_LAYOUT_PNG)
exit
