# PARTITION CONSTRAINTS IN THE FLAT DESIGN
# Sourced by flat_timing.tcl after the top's mode SDC, with mode and instances set. Of each partition mode SDC,
# only the constraints on inner pins are carried, with the instance name in front:
#   set_case_analysis on u_mbist_collar/bist_en$_DFF_*/Q, 0 in func and 1 in mbist. The collar register steers
#   the macros' BIST pins, and a constant from the top stops at its D pin, so it must be set again here.
# Everything else in constraints/dorado_chan is about the partition's ports, which are the top's wires in the
# flat design, and is left out:
#   create_clock on clk          clk_core reaches every clk pin through the top's tree and is propagated
#   uncertainty and derates      the top sets the same values on every clock and path
#   driving cell and load        the ports are driven and loaded by the top's own cells
#   input and output delays      the top's registers stand at the other end
#   bound on rst_n               the top bounds rst_n from its own port
#   case analysis on ports       test_mode, scan_en and mbist_en come from the top's case analysis, which is
#                                checked below to arrive with the partition SDC's values
set carried {
  func {0 {u_mbist_collar/bist_en$_DFF_*/Q}}
  mbist {1 {u_mbist_collar/bist_en$_DFF_*/Q}}
}
set chan_sdc constraints/dorado_chan/$mode.sdc

# PARTITION SDC LINES
# The mode file and the files it sources, as plain commands without comments.
set chan_lines {}
set pending [list $chan_sdc]
while {[llength $pending]} {
  set pending [lassign $pending file]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^source (constraints/\S+)$} $line -> included]} {
      lappend pending $included
      continue
    }
    lappend chan_lines $line
  }
  close $channel
}

# INNER PINS
# Any other line on an inner object would be a new partition constraint that the flat run does not carry.
set expected {}
if {[dict exists $carried $mode]} {
  foreach {value pattern} [dict get $carried $mode] {
    lappend expected "set_case_analysis $value \[get_pins {$pattern}\]"
  }
}
foreach line $chan_lines {
  if {[regexp {get_pins|get_cells|get_nets|-through} $line] && $line ni $expected} {
    stop "$chan_sdc has '$line', which flat_constraints.tcl does not carry"
  }
}
foreach line $expected {
  if {$line ni $chan_lines} {
    stop "$chan_sdc no longer has '$line'"
  }
}

foreach instance $instances {
  if {![dict exists $carried $mode]} {
    break
  }
  foreach {value pattern} [dict get $carried $mode] {
    set pins [get_pins -quiet $instance/$pattern]
    if {[llength $pins] != 1} {
      stop "$instance/$pattern matches [llength $pins] pins, not one"
    }
    set_case_analysis $value $pins
  }
}

# PORT VALUES
# Every pin that a partition port drives must carry the value that the partition SDC assumes.
foreach line $chan_lines {
  if {![regexp {^set_case_analysis (\S+) \[get_ports (\S+)\]$} $line -> value port]} {
    continue
  }
  foreach instance $instances {
    set port_loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend port_loads $pin
      }
    }
    if {![llength $port_loads]} {
      stop "$instance/$port drives nothing inside the partition"
    }
    foreach pin $port_loads {
      set logic [sta::pin_sim_logic_value $pin]
      if {$logic ne $value} {
        stop "[get_full_name $pin] is $logic in $mode, but $chan_sdc holds $port at $value"
      }
    }
  }
}
