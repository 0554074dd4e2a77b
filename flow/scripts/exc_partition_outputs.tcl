# PARTITION OUTPUTS
# A partition drives each output port through a small buffer at its pin. Where the top's loads sit far from the
# pin, that buffer alone drove the corridor wire: in the routed top of exc-route-2 a filter-bank input 1 mm from
# its u_chan3 pin saw 3.096 ns of slew at slow against the 2.507 ns limit. Each output net with a load or a port
# beyond PARTITION_OUTPUT_REACH um of its pin gets a strong buffer just outside the pin, which takes all the top's
# loads, so the partition's own buffer drives only a few microns.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PARTITION_OUTPUT_BUFFER)]
set reach [ord::microns_to_dbu $::env(PARTITION_OUTPUT_REACH)]
set count 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set box [$partition getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set loads {}
    set far [expr {[llength [$net getBTerms]] > 0}]
    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $partition} {
        continue
      }
      lappend loads $sink
      lassign [[$sink getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $pin_x) + abs($sink_y - $pin_y) > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    if {$pin_y < $middle_y} {
      set y [expr {[$box yMin] - [ord::microns_to_dbu 8.0]}]
    } else {
      set y [expr {[$box yMax] + [ord::microns_to_dbu 4.0]}]
    }
    set out_net [odb::dbNet_create $block partition_out_$count]
    set buffer [odb::dbInst_create $block $buffer_master partition_out_buf_$count]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    foreach sink $loads {
      $sink disconnect
      $sink connect $out_net
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    incr count
  }
}
utl::info FLW 190 "$count partition outputs buffered beside their pins."
global_connect
