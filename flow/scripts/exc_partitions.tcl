set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set site_width 0.48
set row_height 3.78

# FIND THE PARTITIONS
for {set index 0} {$index < 4} {incr index} {
  set partition($index) [$block findInst u_chan$index]
  if {$partition($index) eq "NULL" || [[$partition($index) getMaster] getName] ne "dorado_chan"} {
    utl::error FLW 141 "u_chan$index is missing or is not the hardened dorado_chan."
  }
}
set width [ord::dbu_to_microns [[$partition(0) getMaster] getWidth]]

# ROW OF PARTITIONS
# u_chan0 to u_chan3 stand west to east over a south corridor of about 140 um, rounded to whole rows. The
# channels between u_chan0 and u_chan1 and between u_chan2 and u_chan3 are 40 um, the west and east margins
# are equal, and the centre between u_chan1 and u_chan2 takes the width that is left.
set channel 40.0
set corridor_top [expr {$core_bottom + round(128.5 / $row_height) * $row_height}]
set centre [expr {$core_right - $core_left - 4 * $width - 2 * $channel - 2 * 20.16}]
set x [expr {$core_left + 20.16}]
set lefts [list $x [expr {$x + $width + $channel}]]
set x [expr {[lindex $lefts 1] + $width + $centre}]
lappend lefts $x [expr {$x + $width + $channel}]
for {set index 0} {$index < 4} {incr index} {
  set left [expr {round([lindex $lefts $index] / $site_width) * $site_width}]
  place_macro -macro_name u_chan$index -location [list $left $corridor_top] -orientation R0 -exact
  $partition($index) setPlacementStatus FIRM
}
utl::info FLW 142 "Partitions placed, centre [format %.1f $centre] um wide, corridor top at [format %.2f $corridor_top] um."
