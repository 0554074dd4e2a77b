proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
# Run from the repository root once both levels have a whole sign-off run:
#   sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl
# FLAT_CHAN_DIR and FLAT_EXC_DIR name the sign-off folders, FLAT_MODES, FLAT_CORNERS and FLAT_INSTANCES narrow
# or rename the run, FLAT_UNANNOTATED takes patterns of nets that may lack parasitics, and FLAT_OUT takes the
# session logs. Each shift and capture session gives scan_en's settling time (a SCAN_EN line), and each func and
# mbist session the five MBIST request paths (MBIST_REQUEST lines). The last line is FLAT PASS, FLAT FAIL with the
# count of failing endpoints and missed targets (exit 1), or FLAT ERROR when a session could not run or left out a
# figure (exit 2).
set script [file normalize [info script]]
cd [setting FLAT_ROOT [pwd]]
set chan_dir [setting FLAT_CHAN_DIR build/signoff/dorado_chan]
set exc_dir [setting FLAT_EXC_DIR build/signoff/dorado_exc]
set out_dir [setting FLAT_OUT build/flat]
set modes [setting FLAT_MODES "func mbist shift capture"]
set corners [setting FLAT_CORNERS "slow fast"]
set instances [setting FLAT_INSTANCES "u_chan0 u_chan1 u_chan2 u_chan3"]

# CLOCK TARGETS
# Release 1.1 targets, in ns at the slow corner
set partition_skew_bound 0.40  ;# registers of each partition copy
set top_skew_bound 1.00        ;# the top's own registers
set latest_arrival_bound 5.00  ;# every register of the die
set die_skew_bound 1.20
set pin_spread_bound 0.15      ;# mean arrivals at the four partition clock pins
set setup_slack_bound 0.150    ;# func and mbist

# CORNERS
# Sign-off names each parasitics file after the kit's standard-cell corner. The SRAMs' fast view is
# characterized at -55 C, against -40 C for the cells.
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc corner_inputs {corner} {
  global kit_lib sram_lib cell_corners sram_corners chan_dir exc_dir
  set cells [dict get $cell_corners $corner]
  set srams [dict get $sram_corners $corner]
  return [dict create \
    libs [list $kit_lib/sg13g2_stdcell_$cells.lib \
      $sram_lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$srams.lib \
      $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$srams.lib] \
    chan_netlist $chan_dir/layout/final.v \
    exc_netlist $exc_dir/layout/final.v \
    chan_spef $chan_dir/parasitics/$cells.spef \
    exc_spef $exc_dir/parasitics/$cells.spef]
}

proc mode_inputs {mode} {
  return [list constraints/dorado_exc/$mode.sdc constraints/dorado_chan/$mode.sdc]
}

# ALL SESSIONS
# Each mode and corner is timed in a session of its own, because generated clocks mix corners when several are
# loaded and OpenSTA cannot drop a mode's constraints.
if {![info exists ::env(FLAT_MODE)]} {
  set missing {}
  foreach corner $corners {
    if {![dict exists $cell_corners $corner]} {
      puts "FLAT ERROR unknown corner $corner"
      exit 2
    }
    dict for {key value} [corner_inputs $corner] {
      foreach file $value {
        if {![file exists $file] && $file ni $missing} {
          lappend missing $file
        }
      }
    }
  }
  foreach mode $modes {
    foreach file [mode_inputs $mode] {
      if {![file exists $file]} {
        lappend missing $file
      }
    }
  }
  foreach file $missing {
    puts "missing $file"
  }
  if {[llength $missing]} {
    puts "FLAT ERROR [llength $missing] input files missing"
    exit 2
  }

  file mkdir $out_dir
  set rows {}
  set errors {}
  set misses 0
  set setup_slack {}
  set clock_figures {}
  set pin_means {}
  set unparsed {}
  set extra_lines {}

  # The clock targets are judged on func alone. In the test modes the clock wrapper's mux gives the AXI register
  # file clk_core without the divider, so it arrives about 1 ns earlier than in func.
  set clock_mode [lindex $modes 0]
  if {"func" in $modes} {
    set clock_mode func
  }
  set clock_session "func slow"
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_CLOCKS) [expr {$mode eq $clock_mode}]
      set log $out_dir/${mode}_$corner.log
      set start [clock seconds]
      set status [catch {exec sta -no_init -no_splash -exit $script >& $log}]
      set channel [open $log]
      set text [read $channel]
      close $channel
      puts $text
      puts "$mode $corner: [expr {[clock seconds] - $start}] s, log $log"
      if {$status || ![regexp -line {^SLACK (\S+) (\S+) (.*)$} $text -> - - figures]} {
        lappend errors "$mode $corner"
        lappend rows [list $mode $corner - - - - - -]
        continue
      }
      # The scan_en figures of shift and capture and the five MBIST request paths of func and mbist.
      set extra [regexp -all -inline -line {^(?:SCAN_EN|MBIST_REQUEST) .*$} $text]
      set wanted [expr {$mode in {shift capture} ? 1 : $mode in {func mbist} ? 5 : 0}]
      if {[llength $extra] != $wanted} {
        lappend errors "$mode $corner ([llength $extra] scan_en and MBIST request lines, not $wanted)"
        lappend rows [list $mode $corner - - - - - -]
        continue
      }
      lappend extra_lines {*}$extra
      lappend rows [list $mode $corner {*}$figures]
      incr misses [expr {[lindex $figures 2] + [lindex $figures 5]}]
      dict set setup_slack "$mode $corner" [lindex $figures 0]
      if {"$mode $corner" ne $clock_session} {
        continue
      }
      foreach line [regexp -all -inline -line {^(?:CLOCK|PIN)\M.*$} $text] {
        if {[regexp {^CLOCK (\S+) \d+ -?\d+\.\d+ -?\d+\.\d+ (-?\d+\.\d+) (-?\d+\.\d+)$} $line -> group high skew]} {
          dict set clock_figures $group [dict create max $high skew $skew]
        } elseif {[regexp {^PIN (\S+) (-?\d+\.\d+)$} $line -> instance mean]} {
          dict set pin_means $instance $mean
        } else {
          lappend unparsed $line
        }
      }
    }
  }

  # SUMMARY
  puts ""
  puts "scan_en settling (ns after the pin) and the MBIST request paths (ns)"
  puts [join $extra_lines "\n"]
  puts ""
  set columns "%-8s %-6s %10s %11s %7s %10s %11s %7s"
  puts [format $columns mode corner "setup WNS" "setup TNS" misses "hold WNS" "hold THS" misses]
  foreach row $rows {
    puts [format $columns {*}$row]
  }

  # TARGETS
  # A target whose session was left out of the run is not run and fails it. A session that ran but gave no
  # figure is an error.
  proc judge {target test bound measured} {
    global target_rows
    if {$measured eq "not run"} {
      set verdict "not run"
    } elseif {![string is double -strict $measured]} {
      set verdict "no figure"
    } elseif {[tcl::mathop::$test $measured $bound]} {
      set verdict pass
    } else {
      set verdict miss
    }
    lappend target_rows [list $target "$test $bound" $measured $verdict]
  }

  set target_rows {}
  set absent [expr {"func" in $modes && "slow" in $corners ? "-" : "not run"}]
  foreach group [list {*}$instances top all] {
    if {![dict exists $clock_figures $group]} {
      dict set clock_figures $group [dict create max $absent skew $absent]
    }
  }
  foreach instance $instances {
    judge "$instance skew" <= $partition_skew_bound [dict get $clock_figures $instance skew]
  }
  judge "top skew" <= $top_skew_bound [dict get $clock_figures top skew]
  judge "all latest" <= $latest_arrival_bound [dict get $clock_figures all max]
  judge "all skew" <= $die_skew_bound [dict get $clock_figures all skew]
  set means {}
  foreach instance $instances {
    if {[dict exists $pin_means $instance]} {
      lappend means [dict get $pin_means $instance]
    }
  }
  set spread $absent
  if {[llength $means] == [llength $instances]} {
    set spread [format %.3f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  }
  judge "clock pin spread" <= $pin_spread_bound $spread
  foreach mode {func mbist} {
    set measured "not run"
    if {$mode in $modes && "slow" in $corners} {
      set measured -
      if {[dict exists $setup_slack "$mode slow"]} {
        set measured [dict get $setup_slack "$mode slow"]
      }
    }
    judge "$mode setup WNS" >= $setup_slack_bound $measured
  }

  puts ""
  puts "targets at slow (ns), clock figures from $clock_session"
  set columns "%-18s %9s %9s  %s"
  puts [format $columns target bound measured verdict]
  set missed 0
  set not_run 0
  set no_figure {}
  foreach row $target_rows {
    puts [format $columns {*}$row]
    switch [lindex $row 3] {
      miss {incr missed}
      "not run" {incr not_run}
      "no figure" {lappend no_figure [lindex $row 0]}
    }
  }
  foreach line $unparsed {
    puts "unparsed line from $clock_session: $line"
  }

  if {[llength $errors]} {
    puts "FLAT ERROR no result from [join $errors {, }]"
    exit 2
  }
  if {[llength $no_figure]} {
    puts "FLAT ERROR no figure from $clock_session for [join $no_figure {, }]"
    exit 2
  }
  if {[llength $unparsed]} {
    puts "FLAT ERROR [llength $unparsed] clock lines from $clock_session do not parse"
    exit 2
  }
  if {$misses || $missed || $not_run} {
    set counts "$misses endpoints, $missed targets"
    if {$not_run} {
      append counts ", $not_run not run"
    }
    puts "FLAT FAIL [expr {$misses + $missed + $not_run}] misses ($counts)"
    exit 1
  }
  puts "FLAT PASS"
  exit 0
}

# ONE SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs [corner_inputs $corner]

# The timer takes puts into a capture too, so a capture still open is ended before the message.
proc stop {message} {
  global mode corner
  puts -nonewline [sta::redirect_string_end]
  puts "ERROR $mode $corner: $message"
  exit 2
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

foreach file [concat {*}[dict values $inputs] [mode_inputs $mode]] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# LIBRARIES AND NETLISTS
foreach lib [dict get $inputs libs] {
  read_liberty $lib
}
read_verilog [dict get $inputs chan_netlist]
read_verilog [dict get $inputs exc_netlist]
if {[catch {link_design -no_black_boxes dorado_exc} linked] || !$linked} {
  stop "dorado_exc does not link: $linked"
}

# Every copy of the partition, and no other, must be named in FLAT_INSTANCES.
set found {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[[$child cell] name] eq "dorado_chan"} {
    lappend found [get_full_name $child]
    set inner [$child child_iterator]
    set empty [expr {![$inner has_next]}]
    $inner finish
    if {$empty} {
      stop "[get_full_name $child] is empty, so the partition netlist was not read"
    }
  }
}
$children finish
foreach instance $instances {
  if {$instance ni $found} {
    stop "$instance is not an instance of dorado_chan (found: $found)"
  }
}
foreach instance $found {
  if {$instance ni $instances} {
    stop "$instance is not in FLAT_INSTANCES, so its parasitics would be missing"
  }
}

# PARASITICS
# The reader warns once for each name it cannot place. Only the first few are shown, and the annotation check
# below decides.
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    stop "read_spef [concat $args $file]: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  foreach warning [lrange $warnings 0 4] {
    puts $warning
  }
  puts "read_spef [concat $args $file]: [llength $warnings] warnings"
}

read_parasitics [dict get $inputs exc_spef]
foreach instance $instances {
  read_parasitics [dict get $inputs chan_spef] -path $instance
}

# Drivers that sign-off left without parasitics are accepted only where nothing loads their net (unused SRAM
# outputs, the tree's dummy loads) or where FLAT_UNANNOTATED names the net.
proc loads {pin} {
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $connected finish
  return $count
}

set allowed [setting FLAT_UNANNOTATED ""]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set driven 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) } $line]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string first / $name] < 0} {
    set pin [[sta::top_instance] find_pin $name]
  } else {
    set pin [sta::find_pin $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    stop "report_parasitic_annotation names $name, which is not a pin"
  }
  incr driven
  if {![loads $pin]} {
    continue
  }
  set net [get_full_name [$pin net]]
  set listed 0
  foreach pattern $allowed {
    if {[string match $pattern $net]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend unannotated $net
  }
}
set unannotated [lsort -unique $unannotated]
puts "parasitics: $driven drivers without parasitics, [llength $unannotated] loaded nets among them"
if {[llength $unannotated]} {
  foreach net [lrange $unannotated 0 19] {
    puts "  unannotated $net"
  }
  stop "[llength $unannotated] loaded nets have no parasitics"
}

# Runs a script at global level with the timer's messages captured, and stops on an error or a warning.
proc checked {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    stop "$label: $message"
  }
  if {[regexp -line {^Warning.*$} $log warning]} {
    stop "$label: $warning"
  }
}

# CONSTRAINTS
# The top's mode SDC is read as sign-off reads it, with the tree built so that at_mean_arrival measures it. In
# the flat design the mean also counts the partitions' registers, so port budgets start from a slightly
# different edge than in the top's own run. The SDC's set_load comes after the parasitics, so the top's SPEF is
# read again to time the load.
set ::clock_tree_built 1
set top_sdc constraints/dorado_exc/$mode.sdc
checked $top_sdc {source $top_sdc}
set_propagated_clock [all_clocks]
read_parasitics [dict get $inputs exc_spef]
checked "partition constraints" {source [file join [file dirname $script] flat_constraints.tcl]}

# clk_tck shares no period with clk_core, and every search would say so again.
suppress_msg 1010

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set setup_misses [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set hold_misses [sta::endpoint_violation_count min]
puts ""
puts "$mode $corner: setup WNS [ns $setup_wns] ns, TNS [ns $setup_tns] ns, $setup_misses endpoints failing"
puts "$mode $corner: hold WNS [ns $hold_wns] ns, THS [ns $hold_tns] ns, $hold_misses endpoints failing"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# The worst hold path in full, arc by arc, to set against the same path in the top's own run through the views
puts "worst hold path"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 3

# PARTITION BOUNDARY
# The worst path from the top's registers into each copy, and from each copy back to the top's registers.
proc inside {pin} {
  global instances
  foreach instance $instances {
    if {[string match $instance/* [get_full_name $pin]]} {
      return $instance
    }
  }
  return ""
}

set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[inside $pin] eq ""} {
    lappend top_clock_pins $pin
  }
}
set top_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[inside $pin] eq ""} {
    lappend top_data_pins $pin
  }
}

puts ""
puts [format "%-8s %-4s %-5s %9s  %s" instance way check "slack ns" "startpoint -> endpoint"]
set worst {}
foreach instance $instances {
  set partition_inputs [get_pins -filter "direction == input" $instance/*]
  set partition_outputs [get_pins -filter "direction == output" $instance/*]
  foreach way {in out} {
    foreach {check delay} {setup max hold min} {
      if {$way eq "in"} {
        set path_ends [find_timing_paths -from $top_clock_pins -through $partition_inputs -path_delay $delay \
          -group_path_count 1 -sort_by_slack]
      } else {
        set path_ends [find_timing_paths -through $partition_outputs -to $top_data_pins -path_delay $delay \
          -group_path_count 1 -sort_by_slack]
      }
      if {![llength $path_ends]} {
        puts [format "%-8s %-4s %-5s %9s  %s" $instance $way $check - "no path"]
        continue
      }
      set path_end [lindex $path_ends 0]
      set slack [get_property $path_end slack]
      set from [get_property $path_end startpoint]
      set to [get_property $path_end endpoint]
      puts [format "%-8s %-4s %-5s %9.3f  %s -> %s" $instance $way $check $slack \
        [get_full_name $from] [get_full_name $to]]
      if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack $from $to $delay]
      }
    }
  }
}

# A path end lasts only until the next search, so the worst paths are found again to report them.
foreach check {setup hold} {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] slack from to delay
    puts ""
    puts "worst $check path across a partition boundary"
    report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded
  }
}

# CLOCK ARRIVAL
# Arrivals at register clock pins are taken midway between early and late, as the port budgets take them.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc arrival_row {label pins} {
  global clock_lines
  if {![llength $pins]} {
    stop "no clk_core register in $label"
  }
  set times {}
  foreach pin $pins {
    lappend times [arrival $pin]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set figures [format "%d %.3f %.3f %.3f %.3f" [llength $pins] $low $mean $high [expr {$high - $low}]]
  puts [format "%-8s %9d %8.3f %8.3f %8.3f %8.3f" $label {*}$figures]
  lappend clock_lines "CLOCK $label $figures"
}

# A register whose output is the source of a generated clock, the AXI clock divider, is part of the clock network.
# Its clock leads the core registers' so that the divided clock's registers meet them, so it is listed on a row of
# its own and counted in no group.
proc clock_source_registers {} {
  set registers [all_registers -clock clk_core]
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set frontier [get_property $clock sources]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach pin $frontier {
        set cell [get_cells -of_objects $pin]
        if {$cell in $registers} {
          if {$cell ni $found} {
            lappend found $cell
          }
          continue
        }
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
          foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"] {
            lappend next $driver
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# SCAN ENABLE
# In shift and capture scan_en is left free, and the tester switches it at most 40% of the period into a cycle.
# Its worst setup and hold paths are shown, with its settling time: the latest and earliest arrival at a scan
# flop's enable, counted from the change at the pin. Those modes must time it; the others hold it by case analysis.
proc port_arrival_offset {path_end} {
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    stop "a scan_en path has [llength $points] points"
  }
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  return [expr {$last - $first}]
}

if {$mode in {shift capture}} {
  # Every scan flop's enable pin SCE is driven from scan_en, and every one must be reached.
  set scan_en_loads {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SCE"} {
      lappend scan_en_loads $pin
    }
  }
  if {![llength $scan_en_loads]} {
    stop "no scan flop enable in $mode"
  }
  puts ""
  puts "scan_en in $mode at $corner: [llength $scan_en_loads] endpoints"
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      stop "no timed $check path from scan_en in $mode"
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set offset [port_arrival_offset $path_end]
    puts [format "scan_en %s WNS %.3f ns at %s, %.3f ns after the pin" $check $slack $endpoint $offset]
  }
  # Settling time over every endpoint: the longest and shortest paths from the pin, whatever their slack.
  # Path ends last only until the next search, so each list is read before the next search.
  set settle [dict create max 0.0 min 1e9]
  foreach delay {max min} {
    set path_ends [find_timing_paths -from [get_ports scan_en] -to $scan_en_loads -path_delay $delay \
      -group_path_count [llength $scan_en_loads] -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $path_ends] != [llength $scan_en_loads]} {
      stop "scan_en paths ($delay) reach [llength $path_ends] of [llength $scan_en_loads] scan flop enables"
    }
    foreach path_end $path_ends {
      dict set settle $delay [expr "$delay\([dict get $settle $delay], [port_arrival_offset $path_end])"]
    }
  }
  set latest [dict get $settle max]
  set earliest [dict get $settle min]
  puts [format "SCAN_EN %s %s endpoints %d latest %.3f earliest %.3f" $mode $corner [llength $scan_en_loads] \
    $latest $earliest]
  report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 3
  report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 3
}

# MBIST REQUEST
# The five paths from MBIST_CTRL to the first stages of their synchronizers, which the SDC bounds by half a core
# period: each path's delay, and the clock arrivals at both ends, in the functional modes.
if {$mode in {func mbist}} {
  set request_from [get_cells -quiet {u_tap/control*$_DFFE_*}]
  set request_to [get_cells -quiet {u_mbist/*_sync/first_stage*}]
  if {[llength $request_from] != 5 || [llength $request_to] != 5} {
    stop "the MBIST request has [llength $request_from] control registers and [llength $request_to] first stages, not 5 and 5"
  }
  puts ""
  puts "MBIST request in $mode at $corner (ns): slack against its bound, path delay, TCK at the launch, core clock at the capture"
  foreach to $request_to {
    set path_ends [find_timing_paths -from $request_from -to $to -path_delay max]
    if {[llength $path_ends] != 1} {
      stop "[llength $path_ends] MBIST request paths end at [get_full_name $to]"
    }
    # A path end lasts only until the next query, so its figures are taken first.
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set from_cell [get_cells -of_objects [get_property [lindex $points 0] pin]]
    set data_arrival [get_property [lindex $points end] arrival]
    set from_clock [get_pins -of_objects $from_cell -filter "is_clock"]
    set to_clock [get_pins -of_objects $to -filter "is_clock"]
    if {[llength $from_clock] != 1 || [llength $to_clock] != 1} {
      stop "no single clock pin on [get_full_name $from_cell] or [get_full_name $to]"
    }
    # The path's delay counts from the launching clock pin, so it includes clock to output.
    set delay [expr {$data_arrival - [get_property $from_clock arrival_max_rise]}]
    puts [format "MBIST_REQUEST %s %s %s -> %s slack %.3f delay %.3f tck %.3f core %.3f" $mode $corner \
      [get_full_name $from_cell] [get_full_name $to] $slack $delay [arrival $from_clock] [arrival $to_clock]]
  }
}

if {[setting FLAT_CLOCKS 0]} {
  set clock_lines {}
  set groups [dict create top {}]
  foreach instance $instances {
    dict set groups $instance {}
  }
  set every {}
  set dividers [clock_source_registers]
  set divider_pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_cells -of_objects $pin] in $dividers} {
      lappend divider_pins $pin
      continue
    }
    set group [inside $pin]
    if {$group eq ""} {
      set group top
    }
    dict lappend groups $group $pin
    lappend every $pin
  }
  puts ""
  puts "clk_core insertion delay at $corner (ns)"
  puts [format "%-8s %9s %8s %8s %8s %8s" group registers min mean max skew]
  dict for {group pins} $groups {
    arrival_row $group $pins
  }
  arrival_row all $every
  foreach pin $divider_pins {
    puts [format "clock source %s at %.3f, in no group" [get_full_name $pin] [arrival $pin]]
  }

  puts ""
  puts "clk_core at each partition clock pin (ns, at the cells that the pin drives)"
  foreach instance $instances {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend times [format %.3f [arrival $pin]]
      }
    }
    if {![llength $times]} {
      stop "$instance/clk drives nothing"
    }
    puts [format "%-8s %s" $instance [join [lsort -real $times] " "]]
    lappend clock_lines [format "PIN %s %.3f" $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  puts ""
  puts [join $clock_lines "\n"]
}

puts ""
puts "SLACK $mode $corner [ns $setup_wns] [ns $setup_tns] $setup_misses [ns $hold_wns] [ns $hold_tns] $hold_misses"
