# Scan chains stitched again after the tree

# Follow a chain net through buffers to the scan input or the terminal that it reaches.
# A chain end at the top crosses every channel, with a repeater in each.
# Returns the pin on the net itself that leads there, what was reached, and the buffers passed.
proc scan_next_hop {net end} {
  set frontier [list [list $net "" {}]]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry current first buffers
      foreach bterm [$current getBTerms] {
        if {$bterm eq $end} {
          return [list [expr {$first eq "" ? $bterm : $first}] end $bterm $buffers]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set hop [expr {$first eq "" ? $iterm : $first}]
        if {$iterm eq $end} {
          return [list $hop end $iterm $buffers]
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [$inst findITerm SE] ne "NULL"} {
          return [list $hop flop $inst $buffers]
        }
        if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_frontier [list $output $hop [concat $buffers [list $inst]]]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

# Find where a chain's exit path can move to a new last flop. Placement repair
# may have buffered the last flop's output for its own loads and the chain
# together, so only the part of the path that carries the chain alone moves.
proc scan_exit_pin {end buffers} {
  set pin $end
  foreach buffer [lreverse $buffers] {
    set net [$pin getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      break
    }
    set pin [$buffer findITerm A]
  }
  return $pin
}

# Reorder each chain once the tree is built, so that neighbours on a chain
# share a leaf clock net. Flops on different gated branches can be clocked
# tens of picoseconds apart, and a chain stitched by location alone then
# needs a hold buffer at nearly every hop. Each chain keeps its flops and
# terminals; the groups follow each other south to north in bands.
proc restitch_scan_by_clock {chains {segments {{* scan_in scan_out}}} {band_height 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]
  set hops_before 0
  set hops_after 0
  set hop_buffers {}
  foreach segment $segments {
    lassign $segment pattern from to
    for {set chain 0} {$chain < $chains} {incr chain} {
      set start [scan_terminal $from\[$chain\]]
      set end [scan_terminal $to\[$chain\]]

      # walk the chain as stitched
      set net [$start getNet]
      set flops {}
      set first_pin ""
      set exit_pin ""
      while {1} {
        set hop [scan_next_hop $net $end]
        if {![llength $hop]} {
          stop_flow "scan chain $chain of $pattern is broken after [llength $flops] flops"
        }
        lassign $hop pin kind target buffers
        if {$first_pin ne ""} {
          lappend hop_buffers {*}$buffers
        }
        if {$kind eq "end"} {
          set exit_pin [scan_exit_pin $target $buffers]
          break
        }
        if {$first_pin eq ""} {
          set first_pin [$target findITerm SI]
        }
        lappend flops $target
        set net [[$target findITerm QN] getNet]
        if {[llength $flops] > 100000} {
          stop_flow "scan chain $chain of $pattern loops"
        }
      }
      set first_net [$first_pin getNet]

      # group the flops by their clock net
      set groups [dict create]
      foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
      }
      set keyed {}
      dict for {clock members} $groups {
        set x_sum 0
        set y_sum 0
        foreach inst $members {
          lassign [$inst getLocation] x y
          incr x_sum $x
          incr y_sum $y
        }
        set x [expr {$x_sum / [llength $members]}]
        set row [expr {$y_sum / [llength $members] / $band}]
        lappend keyed [list $members [expr {$row % 2 ? -$x : $x}] $row]
      }
      set keyed [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]

      # flops within a group in the same band order
      set ordered {}
      foreach entry $keyed {
        set members {}
        foreach inst [lindex $entry 0] {
          lassign [$inst getLocation] x y
          set row [expr {$y / $band}]
          lappend members [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        foreach member [lsort -integer -index 2 [lsort -integer -index 1 $members]] {
          lappend ordered [lindex $member 0]
        }
      }

      # count the hops that change clock net, before and after
      for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} {
          incr hops_before
        }
        if {[[[lindex $ordered $index] findITerm CLK] getNet] ne [[[lindex $ordered $index-1] findITerm CLK] getNet]} {
          incr hops_after
        }
      }

      # stitch again, straight from QN to SI
      foreach inst $flops {
        [$inst findITerm SI] disconnect
      }
      set previous $first_net
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      $exit_pin disconnect
      $exit_pin connect $previous
      puts "scan chain $chain of $pattern: [llength $ordered] flops in [dict size $groups] clock groups"
    }
  }
  puts "scan hops between clock nets: $hops_before before, $hops_after after"
  remove_dead_buffers [lsort -unique $hop_buffers]
}

# Remove the chain's old hop buffers that drive nothing after stitching again.
proc remove_dead_buffers {candidates} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        lappend remaining $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
    set candidates $remaining
  }
  puts "removed $removed buffers left without loads"
}
