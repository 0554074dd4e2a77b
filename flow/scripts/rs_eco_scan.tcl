source [file join [file dirname [info script]] rs_eco_common.tcl]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The port or clock gate above a flop's clock pin. A clock gate is a root of its own here, so the new gate's
# registers never share a chain segment with registers on the free-running tree.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master_name]} {
      return [$driver getName]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master_name]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

proc place_of {item} {
  if {[string match *BTerm* $item]} {
    set box [[lindex [$item getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [$item getLocation]
}

proc distance {first second} {
  lassign [place_of $first] x1 y1
  lassign [place_of $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc count_flops {members} {
  set count 0
  foreach inst $members {
    incr count [is_scan_flop $inst]
  }
  return $count
}

# EXISTING CHAINS
set chains {}
set lengths_before {}
foreach bit [chain_bits] {
  set members [lmap element [trace_chain $bit] {lindex $element 0}]
  dict set chains $bit $members
  dict set lengths_before $bit [count_flops $members]
}

# NEW REGISTERS IN PLACEMENT ORDER
# Serpentine over bands of 40 um, north to south with alternating direction, grouped by clock root, as the
# placement stage's stitch orders them.
set band [ord::microns_to_dbu 40.0]
set groups {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [[$inst findITerm SCD] getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {-($y / $band)}]
  dict lappend groups [clock_root $inst] [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
dict for {root members} $groups {
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]
  dict set groups $root [lmap member $members {lindex $member 2}]
  utl::info FLW 340 "[llength $members] new scan flops on clock root $root."
}
# The main group hangs on the free-running tree, whose root is the clock port.
set main_root ""
dict for {root members} $groups {
  if {[$block findBTerm $root] ne "NULL"} {
    set main_root $root
  }
}
if {$main_root eq ""} {
  utl::error FLW 346 "No new scan flop hangs on the clock port's tree."
}

# CHAIN PLAN
# A group behind a clock gate of its own takes a whole chain, the one with the fewest flops. That chain's own flops
# move as one segment into the chain that takes them with the least wire. The main group's flops then fill the
# chains to equal lengths.
set own_chains {}
set segments {}
dict for {root members} $groups {
  if {$root eq $main_root} {
    continue
  }
  set shortest ""
  dict for {bit chain_members} $chains {
    if {![dict exists $own_chains $bit] && ($shortest eq "" || [llength $chain_members] < [llength [dict get $chains $shortest]])} {
      set shortest $bit
    }
  }
  dict set own_chains $shortest $root
  lappend segments [lrange [dict get $chains $shortest] 0 end-1]
  dict set chains $shortest [list {*}$members [lindex [dict get $chains $shortest] end]]
}
set shared {}
foreach bit [lsort -integer [dict keys $chains]] {
  if {![dict exists $own_chains $bit]} {
    lappend shared $bit
  }
}

# Inserts a run of flops between two neighbours of a chain where that adds the least wire. A run of new flops may
# also go in reversed.
proc splice {bit run reversible} {
  global chains
  set port [[ord::get_db_block] findBTerm "scan_in\[$bit\]"]
  set members [dict get $chains $bit]
  set orders [list $run]
  if {$reversible} {
    lappend orders [lreverse $run]
  }
  set best ""
  for {set index 0} {$index < [llength $members]} {incr index} {
    set before [expr {$index == 0 ? $port : [lindex $members [expr {$index - 1}]]}]
    set after [lindex $members $index]
    foreach order $orders {
      set cost [expr {[distance $before [lindex $order 0]] + [distance [lindex $order end] $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $order]
      }
    }
  }
  lassign $best cost index order
  return [linsert $members $index {*}$order]
}

# A segment goes only where it leaves room for the chain's share of the main group.
set shared_total [llength [dict get $groups $main_root]]
foreach bit $shared {
  incr shared_total [count_flops [dict get $chains $bit]]
}
foreach segment $segments {
  incr shared_total [count_flops $segment]
}
set share [expr {double($shared_total) / [llength $shared]}]
foreach segment $segments {
  set best ""
  foreach bit $shared {
    if {[count_flops [dict get $chains $bit]] + [count_flops $segment] > $share} {
      continue
    }
    set trial [splice $bit $segment 0]
    set wire 0
    for {set index 1} {$index < [llength $trial]} {incr index} {
      incr wire [distance [lindex $trial [expr {$index - 1}]] [lindex $trial $index]]
    }
    if {$best eq "" || $wire < [lindex $best 0]} {
      set best [list $wire $bit $trial]
    }
  }
  if {$best eq ""} {
    utl::error FLW 347 "No chain has room for a segment of [llength $segment] flops."
  }
  dict set chains [lindex $best 1] [lindex $best 2]
}

# The main group's flops then fill every chain to an equal length, a gated group's own chain too: with the one-hot
# sample select the new flops came to 1,849, and the history chain's 416 flops alone were 10.005% under the mean.
# Its gate and the free-running tree clock on the same edge, as release 1.1's chains that pass between the free
# tree and the IFFT's gate do, so no lockup latch is needed between them.
set main_flops [dict get $groups $main_root]
set fill_bits [lsort -integer [dict keys $chains]]
set fill_total [llength $main_flops]
foreach bit $fill_bits {
  incr fill_total [count_flops [dict get $chains $bit]]
}
set taken 0
set position 0
foreach bit $fill_bits {
  set target [expr {int(round(double($fill_total) * ($position + 1) / [llength $fill_bits])) - \
    int(round(double($fill_total) * $position / [llength $fill_bits]))}]
  set want [expr {max(0, min($target - [count_flops [dict get $chains $bit]], [llength $main_flops] - $taken))}]
  if {$position == [llength $fill_bits] - 1} {
    set want [expr {[llength $main_flops] - $taken}]
  }
  if {$want > 0} {
    dict set chains $bit [splice $bit [lrange $main_flops $taken [expr {$taken + $want - 1}]] 1]
  }
  incr taken $want
  incr position
}

# STITCH
# Each element takes the chain from the Q of the one before, or from scan_in. A link that stays as it was keeps its
# buffers and delay cells, and those of a changed link that are left without a load are removed.
# A chain starts after its port's input buffer (and a hold delay cell there), which the start keeps: in chan-eco-6
# the history chain was joined to scan_in[2] itself, its buffer input1025 lost its load and went, and sign-off's
# port buffer check failed there.
proc port_feed {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $net
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_x"]
    }
    set net [$output getNet]
  }
}

set relinked 0
set orphans {}
dict for {bit members} $chains {
  set feed [port_feed $bit]
  foreach inst $members {
    set link [expr {[is_scan_flop $inst] ? [$inst findITerm SCD] : [$inst findITerm D]}]
    set current [$link getNet]
    set path $current
    while {$path ne "NULL" && $path ne $feed} {
      set driver [driver_of $path]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        break
      }
      set path [[$driver findITerm A] getNet]
    }
    if {$path ne $feed} {
      if {$current ne "NULL"} {
        $link disconnect
        lappend orphans $current
      }
      $link connect $feed
      incr relinked
    }
    set feed [output_net $inst]
  }
}
set dropped 0
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend orphans $upstream
  incr dropped
}
utl::info FLW 341 "$relinked chain links made, $dropped scan path buffers left without a load removed."

# CHECK
set lengths {}
dict for {bit members} $chains {
  set traced [lmap element [trace_chain $bit] {lindex $element 0}]
  set length [count_flops $traced]
  lappend lengths $length
  set last [lindex $traced end-1]
  if {[string match $::env(SCAN_NOT_LAST) [$last getName]]} {
    utl::error FLW 342 "Chain $bit ends on [$last getName]."
  }
  set roots {}
  foreach inst $traced {
    if {[is_scan_flop $inst]} {
      dict incr roots [clock_root $inst]
    }
  }
  utl::info FLW 343 "Chain $bit: [dict get $lengths_before $bit] flops before, $length after (clock roots: $roots), last [$last getName]."
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
foreach length $lengths {
  if {abs($length - $mean) > 0.1 * $mean} {
    utl::error FLW 344 "Chain lengths $lengths are not within 10% of their mean [format %.1f $mean]."
  }
}
utl::info FLW 345 [format "Chain lengths %s, mean %.2f, at most %.1f%% from it." $lengths $mean \
  [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]]
write_db $::env(ECO_OUT)
