set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^.*(not found|matches nothing|no match).*$} $sdc_log]
if {$unmatched > 0} {
  fail "$::env(CHECK_SDC): $unmatched names match nothing"
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -generated_clocks
set setup_log [utl::teeStringEnd]
set setup_warnings [regexp -all -line {^Warning:.*$} $setup_log]
if {$setup_warnings > 0} {
  fail "$::env(CHECK_SDC): check_setup gives $setup_warnings warnings"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins on no net"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "$net_name has no block pin"
    continue
  }
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net_name -floorplanning} message]
  set grid_log [utl::teeStringEnd]
  if {$status != 0 || ![string match "*All shapes on net $net_name are connected*" $grid_log]} {
    fail "$net_name grid is not in one piece: $message"
  }
}

if {$failures > 0} {
  puts "Placed check of $::env(CHECK_SDC): $failures failures"
  exit 1
}
puts "Placed check of $::env(CHECK_SDC): passed"
