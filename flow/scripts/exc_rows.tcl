# A 5 um keep-out around each partition leaves the 40 um channels open to repeaters.
cut_rows -halo_width_x 5 -halo_width_y 5

# TOP CENTRE
# Soft blockages cover the corridor, margins and channels beside the centre column, and the north strip apart from
# a window over each partition's pin column, where that partition's port buffers and scan_out gates belong. Global
# placement otherwise pulls the register file, TAP and MBIST controller along the corridor towards the west pins.
# A region does not serve here, because it spread the filter bank over the whole column and cost it 15 ns. The
# blockages are made after macro placement, which counts them against the room for cells (MPL-0065), and removed
# after global placement, so repeaters may still use the corridor.
set block [ord::get_db_block]
set core [$block getCoreArea]
for {set index 0} {$index < 4} {incr index} {
  set partition($index) [$block findInst u_chan$index]
}
set halo [ord::microns_to_dbu 5.0]
set centre_left [expr {[[$partition(1) getBBox] xMax] + $halo}]
set centre_right [expr {[[$partition(2) getBBox] xMin] - $halo}]
set strip_bottom [[$partition(0) getBBox] yMax]
set blocked [list [$core xMin] [$core yMin] $centre_left $strip_bottom $centre_right [$core yMin] [$core xMax] $strip_bottom]
set strip_left [$core xMin]
for {set index 0} {$index < 4} {incr index} {
  set window_left [expr {[[$partition($index) getBBox] xMin] + [ord::microns_to_dbu 12.0]}]
  set window_right [expr {[[$partition($index) getBBox] xMin] + [ord::microns_to_dbu 240.0]}]
  lappend blocked $strip_left $strip_bottom $window_left [$core yMax]
  set strip_left [expr {$index == 1 ? $centre_right : $window_right}]
  if {$index == 1} {
    lappend blocked $window_right $strip_bottom $centre_left [$core yMax]
  }
}
lappend blocked $strip_left $strip_bottom [$core xMax] [$core yMax]
foreach {left bottom right top} $blocked {
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}
utl::info FLW 143 "Top logic held to the centre column from [format %.1f [ord::dbu_to_microns $centre_left]] to [format %.1f [ord::dbu_to_microns $centre_right]] um."
