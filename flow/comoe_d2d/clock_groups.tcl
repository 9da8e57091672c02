# Top clock groups

# Read a hardened block's own clock insertion at one corner from its Liberty
# view, in ps. write_timing_model gives the earliest register as
# min_clock_tree_path and the latest as max_clock_tree_path, both without the
# SDC's derates, which it sets aside while it makes the model. A view without
# either gives 0.
proc macro_insertion_delay {master pin corner} {
  global extra_libs
  if {[info exists ::macro_insertion($master,$pin,$corner)]} {
    return $::macro_insertion($master,$pin,$corner)
  }
  foreach file $extra_libs($corner) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text cell_span]} continue
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
      error "no time_unit in $file"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    if {![regexp -indices -start [lindex $cell_span 1] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)\\s*\\x7b" $text pin_span]} {
      error "$master has no pin $pin in $file"
    }

    # cut out the pin group by its braces
    set depth 0
    set index [lindex $pin_span 1]
    set length [string length $text]
    while {$index < $length} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
      incr index
    }
    set group [string range $text [lindex $pin_span 1] $index]

    # take the midpoint of the earliest and the latest register, as for the port budgets
    set values {}
    foreach side {min max} {
      set pattern [format {timing_type\s*:\s*"?%s_clock_tree_path"?\s*;\s*cell_rise[^\x7b]*\x7b\s*values\s*\(\s*"([-0-9.eE+]+)"} $side]
      if {[regexp $pattern $group -> value]} {
        lappend values [expr {$value * $scale}]
      }
    }
    set delay [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
    set ::macro_insertion($master,$pin,$corner) $delay
    return $delay
  }
  error "no Liberty view of $master at $corner"
}

# Arrival of the rising clock edge at a pin and corner, midway between early and late, in ps.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# The tap or end root that drives an odb pin, found up the tree; empty when none does.
proc clock_tap_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_(?:tap|root)_(.+)$} [$inst getName] -> group]} {
      return $group
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm NULL
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set iterm $term
          break
        }
      }
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers and hardened blocks by the tap that clocks them: {group {pin internal} ...}.
proc clock_group_sinks {} {
  global macro_clock_pin
  set block [ord::get_db_block]
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    dict lappend groups [clock_tap_of $iterm] [list $pin ""]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL"} continue
    dict lappend groups [clock_tap_of $iterm] [list [get_pins [$inst getName]/$macro_clock_pin] [[$inst getMaster] getName]]
  }
  return $groups
}

# Register arrivals of every group at one corner: {group {count minimum mean maximum pin internal}}.
# A block's registers arrive at its pin plus its own insertion.
proc clock_group_arrivals {groups corner} {
  global macro_clock_pin
  sta::worst_slack_cmd max
  set result {}
  dict for {group sinks} $groups {
    set arrivals {}
    set pin_arrival ""
    set internal 0.0
    foreach sink $sinks {
      lassign $sink pin master
      set arrival [clock_arrival $pin $corner]
      if {$master ne ""} {
        set pin_arrival $arrival
        set internal [macro_insertion_delay $master $macro_clock_pin $corner]
        set arrival [expr {$arrival + $internal}]
      }
      lappend arrivals $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set result $group [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $pin_arrival $internal]
  }
  return $result
}

# Write the table of every group at every corner, print one line a corner, and
# return the spread of the group means at each corner. An empty group name
# holds sinks that no tap drives.
proc report_clock_groups {file} {
  global timing_corners
  set groups [clock_group_sinks]
  set spreads {}
  set channel [open $file w]
  foreach corner $timing_corners {
    set arrivals [clock_group_arrivals $groups $corner]
    set lows {}
    set highs {}
    set means {}
    dict for {group figures} $arrivals {
      lassign $figures count low mean high
      lappend lows $low
      lappend highs $high
      lappend means $mean
    }
    set centre [expr {([tcl::mathfunc::min {*}$means] + [tcl::mathfunc::max {*}$means]) / 2}]
    puts $channel "Clock groups at $corner (ps, rising edge, midway between early and late)"
    puts $channel [format "%-18s %6s %9s %9s %9s %9s %9s %8s" group sinks pin internal minimum mean maximum offset]
    foreach group [lsort -dictionary [dict keys $arrivals]] {
      lassign [dict get $arrivals $group] count low mean high pin_arrival internal
      set name [expr {$group eq "" ? "(no tap)" : $group}]
      set pin_text [expr {$pin_arrival eq "" ? "-" : [format %.1f $pin_arrival]}]
      puts $channel [format "%-18s %6d %9s %9.1f %9.1f %9.1f %9.1f %8.1f" $name $count $pin_text $internal $low $mean $high [expr {$mean - $centre}]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    set mean_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set summary [format "clock groups at %s: registers from %.1f to %.1f ps, spread %.1f ps, group means within %.1f ps" \
      $corner [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $spread $mean_spread]
    puts $channel "$summary\n"
    puts $summary
    if {[dict exists $arrivals ""]} {
      puts "clock groups at $corner: [lindex [dict get $arrivals ""] 0] sinks are driven by no tap"
      set mean_spread inf
    }
    dict set spreads $corner $mean_spread
  }
  close $channel
  return $spreads
}

# The delay buffers ahead of a tree buffer, nearest first.
proc delay_chain {owner} {
  set chain {}
  set input [[[ord::get_db_block] findInst $owner] findITerm A]
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
}

# Put delay buffers ahead of a tree buffer, or take the nearest ones out again.
proc add_delay {owner count} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $owner]
  lassign [$inst getLocation] x y
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  for {set number 0} {$number < $count} {incr number} {
    set input [$inst findITerm A]
    set upstream [$input getNet]
    set length [llength [delay_chain $owner]]
    set name [regsub {^clock_(tap|root)_} $owner clock_delay_]_[expr {$length + 1}]
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - round(($length + 1) * 1.0 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $input connect $net
  }
}

proc remove_delay {owner count} {
  set input [[[ord::get_db_block] findInst $owner] findITerm A]
  for {set number 0} {$number < $count} {incr number} {
    set net [$input getNet]
    set removed [[$net getFirstOutput] getInst]
    $input disconnect
    $input connect [[$removed findITerm A] getNet]
    odb::dbInst_destroy $removed
    odb::dbNet_destroy $net
  }
}

# Each group's mean register arrival, averaged over the corners timed, in ps.
proc corner_mean_arrivals {samples} {
  global timing_corners
  set sums {}
  foreach corner $timing_corners {
    dict for {group figures} [clock_group_arrivals $samples $corner] {
      set sum [expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}]
      dict set sums $group [expr {$sum + [lindex $figures 2]}]
    }
  }
  return [dict map {group sum} $sums {expr {$sum / [llength $timing_corners]}}]
}

# Bring each end's registers to the slices' mean arrival with delay buffers
# ahead of the end's tree. The slices are alike by construction, so only the
# ends move, by one count of buffers chosen on the mean of the corners timed.
# The first round adds one buffer to each end to measure its step.
proc balance_clock_ends {} {
  global timing_corners clock_delay_estimate clock_group_tolerance
  set block [ord::get_db_block]
  set sinks_by_group [clock_group_sinks]
  if {[dict exists $sinks_by_group ""]} {
    stop_flow "clock sinks are driven by no tap"
  }

  # time at most 200 registers of a group, evenly taken, which sets its mean within a picosecond
  set samples [dict map {group sinks} $sinks_by_group {
    set stride [expr {max(1, [llength $sinks] / 200)}]
    set sample {}
    for {set index 0} {$index < [llength $sinks]} {incr index $stride} {
      lappend sample [lindex $sinks $index]
    }
    set sample
  }]
  set ends [lmap group [dict keys $samples] {expr {[$block findInst clock_root_$group] eq "NULL" ? [continue] : $group}}]
  set slices [lmap group [dict keys $samples] {expr {$group in $ends ? [continue] : $group}}]

  set steps {}
  set before {}
  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set totals [corner_mean_arrivals $samples]
    set target [expr {[tcl::mathop::+ {*}[lmap group $slices {dict get $totals $group}]] / [llength $slices]}]
    set changed 0
    foreach group $ends {
      set owner clock_root_$group
      set deficit [expr {$target - [dict get $totals $group]}]
      if {[dict exists $before $group]} {
        lassign [dict get $before $group] count previous
        if {$count != 0 && ([dict get $totals $group] - $previous) / $count > 0} {
          dict set steps $group [expr {([dict get $totals $group] - $previous) / $count}]
        }
      }
      set step [expr {[dict exists $steps $group] ? [dict get $steps $group] : $clock_delay_estimate}]
      set length [llength [delay_chain $owner]]
      set count 0
      if {$deficit < -$step / 2 && $length} {
        set count [expr {-min($length, round(-$deficit / $step))}]
        remove_delay $owner [expr {-$count}]
      } elseif {$deficit > $clock_group_tolerance && $deficit > $step / 2} {
        set count [expr {[dict exists $steps $group] ? max(1, round($deficit / $step)) : 1}]
        add_delay $owner $count
      }
      dict set before $group [list $count [dict get $totals $group]]
      incr changed [expr {abs($count)}]
      puts [format "clock tree: round %d, %s %.1f ps from the slices' mean of %.1f ps, %d delay buffers, %+d" \
        $round $group $deficit $target [llength [delay_chain $owner]] $count]
    }
    if {!$changed} break
  }
}
