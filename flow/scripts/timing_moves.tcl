# TIMING MOVES AFTER THE TREE
# Two moves that the top's repair after the tree uses, each switched on from the level's backend settings.

# BUFFER CHAINS
# repair_timing can string dozens of rebuffer cells in series on one net, each driving only the next, within a few
# micrometres: on the top's exc-route-5 the worst path crossed 28 sg13g2_buf_1 in a row (2.8 ns) that the repair after
# the tree had added to u_fb/cos_im[2] while the endpoint stayed failing. remove_buffer_chains removes every series run
# of at least min_length buffers named *rebuffer*, each the only load of the one before. The list given to
# remove_buffers is never empty: with no argument it would remove every buffer, the clock tree's too.
proc ::buffer_chain_next {inst} {
  set out [$inst findITerm X]
  if {$out eq "NULL"} { return "" }
  set net [$out getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 0} { return "" }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads [$term getInst] }
  }
  if {[llength $loads] != 1} { return "" }
  return [lindex $loads 0]
}

proc ::buffer_chain_member {inst} {
  set master [$inst getMaster]
  return [expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [$master getName]]
    && ![$inst isDoNotTouch]}]
}

proc ::remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set followed [dict create]
  foreach inst [$block getInsts] {
    if {![::buffer_chain_member $inst]} continue
    set next [::buffer_chain_next $inst]
    if {$next ne "" && [::buffer_chain_member $next]} { dict set followed [$next getName] 1 }
  }
  set names {}
  set chains 0
  set longest 0
  foreach inst [$block getInsts] {
    if {![::buffer_chain_member $inst] || [dict exists $followed [$inst getName]]} continue
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set next [::buffer_chain_next $current]
      if {$next eq "" || ![::buffer_chain_member $next]} break
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      set longest [expr {max($longest, [llength $chain])}]
      lappend names {*}$chain
    }
  }
  utl::info FLW 210 [format "%d series chains of %d or more rebuffer cells, %d cells, the longest %d." \
    $chains $min_length [llength $names] $longest]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# USEFUL SKEW
# The registers that the patterns match (STA names) are clocked later by one delay cell, put on a branch of its own
# from each leaf net that clocks them, with at most fanout registers a cell so that the clock pins stay sharp (the
# cell's rise is 0.113 ns at typical into 23.4 fF, against the 150 ps clock-pin limit). It serves registers whose inputs miss setup while their outputs have more
# slack than the cell's delay; the caller names them, and the log gives the slack on both sides.
proc ::useful_skew {patterns cell fanout} {
  set groups [dict create]
  set nets [dict create]
  set registers {}
  foreach pattern $patterns {
    foreach reg [get_cells $pattern] {
      foreach pin [get_pins -of_objects $reg] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        lappend registers $reg
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        dict set nets $name $net
        dict lappend groups $name $pin
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 212 "No register matches the useful-skew patterns $patterns."
  }
  set count 0
  dict for {name pins} $groups {
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      insert_buffer -buffer_cell $cell -net [dict get $nets $name] \
        -load_pins [lrange $pins $first [expr {$first + $fanout - 1}]] -buffer_name skew_delay_$count -net_name skew_clk_$count
      incr count
    }
  }
  utl::info FLW 211 "[llength $registers] registers clocked later through $count delay cells ($cell)."
}

# Worst setup slack at the inputs and from the outputs of the registers that match the patterns.
proc ::register_slack {patterns} {
  set worst_in 1e30
  set worst_out 1e30
  foreach pattern $patterns {
    foreach reg [get_cells $pattern] {
      foreach pin [get_pins -of_objects $reg] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "D"} { set worst_in [expr {min($worst_in, [get_property $pin slack_max])}] }
        if {$name eq "Q"} { set worst_out [expr {min($worst_out, [get_property $pin slack_max])}] }
      }
    }
  }
  return [list $worst_in $worst_out]
}
