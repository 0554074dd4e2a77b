# RELEASE 1.1'S ECO ROUNDS ON THE ECO
# The final stage runs release 1.1's ECO rounds (eco_repair.tcl, unchanged) on the ECO's routed database. This
# script runs one session of them with three changes around the database that they read and write:
# - Every cell of the start keeps its place in legalization: the rounds lock only the cells whose size they kept,
#   and in chan-eco-6 they resized and moved fanout8355, u_ifft/ram1_write_data[24] and u_mbist_collar/bist_addr[9].
#   A cell of the start that they make wider goes back to its own size (see detailed_placement below). Holding
#   the start's cells dont_touch instead stopped the rounds: their latch and macro input fixes swap or rewire such
#   cells, and repair_design cannot buffer ahead of a held load (RSZ-3006).
# - The start's diodes leave the name space ANTENNA_<n> while the session runs: repair_antennas names its diodes
#   ANTENNA_<count> and crashes where that name is taken, which the gaps of the diodes removed with the old module
#   would cause. They get their names back before the database is written.
# - Before the database is written, the cells that the session added take the prefix rs_eco_ (name_eco_cells).
# - Each hardened block input carries an antenna model for the session that counts what lies inside the block
#   (rs_eco_block_antennas.tcl), so that the rounds' antenna repair sees those nets. The models are put back as the
#   LEFs state them before the database is written.
# The top's ECO stage runs the rounds the same way, with the top's own snapshot and an empty ECO_INSTANCE.
source [file join [file dirname [info script]] rs_eco_common.tcl]
source [file join [file dirname [info script]] rs_eco_block_antennas.tcl]

rename read_db rs_eco_read_db
rename write_db rs_eco_write_db

proc read_db {args} {
  global rs_eco_hidden rs_eco_start
  rs_eco_read_db {*}$args
  set block [ord::get_db_block]
  set rs_eco_start {}
  set snapshot [open $::env(ECO_ORIGINAL)]
  while {[gets $snapshot line] >= 0} {
    lassign $line name master location
    dict set rs_eco_start $name [list $master $location]
  }
  close $snapshot

  set rs_eco_hidden {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^ANTENNA_\d+$} $name]} {
      $inst rename rs_eco_hidden_$name
      dict set rs_eco_hidden $name $inst
    }
  }
  utl::info FLW 392 "[dict size $rs_eco_hidden] diodes of the start renamed for the session."
  model_block_antennas
}

proc write_db {args} {
  global rs_eco_hidden rs_eco_start
  set block [ord::get_db_block]
  set prefixed [name_eco_cells $rs_eco_start $::env(ECO_INSTANCE) {^ANTENNA_\d+$}]
  dict for {name inst} $rs_eco_hidden {
    $inst rename $name
  }
  utl::info FLW 393 "$prefixed new cells named rs_eco_*, [dict size $rs_eco_hidden] diodes of the start named again."
  restore_block_antennas
  rs_eco_write_db {*}$args
}

# Every cell of the start keeps its place in legalization: the rounds themselves lock only the cells whose size
# they kept. A cell of the start that they resized to a wider cell goes back to its own size, since it has no room
# where it stands, and gets a buffer after it (drive_after); a resize within its width stays. In a trial without
# the buffer, two such flops of the start then drove their nets over the slew limit. Should legalization still fail, the resized cells of the start
# are legalized too, and they then show among the moved cells.
# The drive that the wider size would have given comes from a sg13g2_buf_4 beside the cell, which takes over the
# loads of its output, as the rounds' own buffer_after does for a driver that has no stronger size.
proc drive_after {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    for {set index 0} {[$block findInst rs_eco_drive_$index] ne "NULL"} {incr index} {}
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] rs_eco_drive_$index]
    set inner [odb::dbNet_create $block rs_eco_drive_${index}_net]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    touch $net
    touch $inner
  }
}

rename detailed_placement rs_eco_detailed_placement
proc detailed_placement {args} {
  global rs_eco_start
  set block [ord::get_db_block]
  set db [ord::get_db]
  set locked {}
  set resized {}
  set restored {}
  foreach inst [$block getInsts] {
    set name [regsub {^rs_eco_hidden_} [$inst getName] {}]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $rs_eco_start $name] \
      || [string match $::env(ECO_INSTANCE)/* $name]} {
      continue
    }
    set own [$db findMaster [lindex [dict get $rs_eco_start $name] 0]]
    if {[[$inst getMaster] getName] ne [$own getName]} {
      if {[[$inst getMaster] getWidth] > [$own getWidth]} {
        $inst swapMaster $own
        lappend restored $name
        drive_after $inst
      } else {
        lappend resized $inst
      }
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[llength $restored]} {
    utl::info FLW 396 "[llength $restored] cells of the start back to their own size, having no room to grow: $restored"
  }
  rs_eco_detailed_placement {*}$args
  if {[catch {check_placement} message]} {
    utl::warn FLW 394 "Legalization with the start's cells in place failed ($message); [llength $resized] resized cells of the start legalized: [lmap inst $resized {$inst getName}]"
    foreach inst $resized {
      $inst setPlacementStatus PLACED
    }
    rs_eco_detailed_placement {*}$args
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

source [file join [file dirname [info script]] eco_repair.tcl]
