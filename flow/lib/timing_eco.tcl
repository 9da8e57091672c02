# Timing ECO on the routed database

source flow/lib/common.tcl
source flow/lib/checks.tcl
# the level's own ECO settings, read by this stage alone
if {[file exists flow/$design/eco_setup.tcl]} {
  source flow/$design/eco_setup.tcl
}

# A second round starts from the first one's database and its extracted wires.
set ::clock_tree_built 1
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_2_eco"}]
load_stage_corners $build_dir/$source_stage.odb
set block [ord::get_db_block]
set database [ord::get_db]

# Time on the source stage's extracted wires. Extracting here would drop the
# router's patches from the database that this stage saves.
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
report_corner_timing ${eco_stage}_before
set slow [lindex $timing_corners 0]

# The ECO changes threshold voltage only. A cell's three flavours share one
# layout and one set of pins, so the routed wires stay valid and need no new
# route. The repair's own buffering would reroute the whole block from a
# loaded database, and its threshold-voltage move crashes here.
proc vt_twin {master flavour} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} [$master getName] -> base current] || $current eq $flavour} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$flavour]
}

# Collect the cells along the data part of each path. Clock gates stay as
# they are, since each sits on the clock path of its branch.
proc path_insts {path_ends} {
  set insts {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      # A port on the path gives no cell of its own here, and top-16 found
      # one that gave two; each cell found is taken on its own.
      foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        dict set insts [$inst getName] $inst
      }
    }
  }
  return [dict values $insts]
}

proc swap_vt {inst flavour} {
  set twin [vt_twin [$inst getMaster] $flavour]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# A block may aim above zero, by the gap between the flow's timing and sign-off's.
set setup_target [expr {[info exists eco_setup_target] ? $eco_setup_target : 0.0}]
set hold_target [expr {[info exists eco_hold_target] ? $eco_hold_target : 0.0}]

# Speed up every cell on the setup paths below the target at the slow corner.
set setup_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set failing [find_timing_paths -path_delay max -scenes $slow -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$setup_target - 1e-12}]]
  if {![llength $failing]} break
  set swapped 0
  foreach inst [path_insts $failing] {
    incr swapped [swap_vt $inst SL]
  }
  incr setup_swaps $swapped
  puts [format "ECO setup round %d: %d failing endpoints, %d cells to SLVT, WNS %.1f ps" $round [llength $failing] $swapped [sta::worst_slack -corner $slow -max]]
  if {!$swapped} break
}

# Slow down the cells on hold paths below the target where their setup slack allows.
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set swapped 0
  set failing 0
  foreach corner $timing_corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$hold_target - 1e-12}]]
    incr failing [llength $paths]
    foreach inst [path_insts $paths] {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {$output eq "" || [get_property $output slack_max] < $setup_margin} continue
      incr swapped [swap_vt $inst R]
    }
  }
  incr hold_swaps $swapped
  puts [format "ECO hold round %d: %d failing paths, %d cells to RVT" $round $failing $swapped]
  if {!$swapped} break
}
puts "ECO: $setup_swaps cells to SLVT for setup, $hold_swaps cells to RVT for hold"

# Hold endpoints that the swaps leave below zero, or below the block's
# eco_hold_cell_target, (slice-10: one at -2.1 ps at
# FF, whose launching flop feeds a path with little setup slack) take a delay
# cell at their data pin, where their setup slack allows it.
set eco_hold_cell [lindex $hold_cells 1]
set eco_macro_hold_cell BUFx2_ASAP7_75t_R
set eco_split_buffer BUFx6f_ASAP7_75t_R
set eco_hold_setup_reserve 100
# A block may set eco_hold_cell_target above zero, for the hold that it loses
# when timed in the strip.
set hold_cell_target [expr {[info exists eco_hold_cell_target] ? $eco_hold_cell_target : 0.0}]
set endpoints {}
foreach corner $timing_corners {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$hold_cell_target - 1e-3}]] {
    lappend endpoints [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]
  }
}
set hold_loads {}
foreach name [lsort -unique $endpoints] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} {
    puts "ECO: hold endpoint $name is a port and takes no delay cell"
    continue
  }
  if {[get_property $pin slack_max] < $eco_hold_setup_reserve} {
    puts "ECO: hold endpoint $name kept, its setup slack is under $eco_hold_setup_reserve ps"
    continue
  }
  lappend hold_loads $name
}

# Pins over the flow's slew limit on the extracted wires (slice-10: 63 pins
# over 0.26 ns, the worst at 0.72 ns on the D pin of a flop that an AND3x1
# drives over a long wire) get a stronger driver: the largest drive of the same
# cell up to x4, or x16 for a buffer. repair_design cannot serve here, since it
# reads no extracted wires and falls back to wire-load models (EST-0027).
proc stronger_master {master} {
  if {![regexp {^(.+x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_(?:L|R|SL))$} [$master getName] -> base strength fraction f tail]} {
    return NULL
  }
  set limit [expr {[string match BUF* $base] ? 16 : 4}]
  set best NULL
  foreach candidate {2 3 4 5 6 8 10 12 16} {
    if {$candidate <= $strength || $candidate > $limit} continue
    foreach suffix {"" f} {
      set found [[ord::get_db] findMaster $base$candidate$suffix$tail]
      if {$found ne "NULL"} {
        set best $found
      }
    }
  }
  return $best
}
# the flow's limit, a fifth under the specification's 0.32 ns
set eco_slew_limit 260
set slew_drivers {}
set slew_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin slew_max] > $eco_slew_limit} {
      set driver_name [[$driver getInst] getName]
      if {![dict exists $slew_drivers $driver_name] || [get_property $pin slew_max] > [dict get $slew_drivers $driver_name]} {
        dict set slew_drivers $driver_name [get_property $pin slew_max]
      }
      dict lappend slew_loads $driver_name $name
    }
  }
}
puts "ECO: [dict size $slew_drivers] drivers of pins over $eco_slew_limit ps on the extracted wires"
set slew_pins [dict size $slew_drivers]

# Clock nets whose sinks exceed the block's eco_clock_slew_limit on the
# extracted wires take the tree's next buffer size. A buffer that is already
# the largest gets a twin on the same input net, which takes the half of the
# sinks farthest from it (slice-18: a BUFx16f drove 19 hazard-queue flops up
# to 69.7 ps at SS and 66.2 ps at TT, against sign-off's 60 ps at TT).
set clock_next_size {}
foreach {small large} [expr {[info exists clock_upsizes] ? $clock_upsizes : {}}] {
  dict set clock_next_size $small $large
}
set clock_fixes {}
if {[info exists eco_clock_slew_limit]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set sink [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $sink]} {
        set worst [expr {max($worst, [get_property $sink slew_max])}]
      }
    }
    if {$worst <= $eco_clock_slew_limit} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_next_size $master]} {
      dict set clock_fixes [$inst getName] upsize
    } elseif {[string match BUF* $master]} {
      dict set clock_fixes [$inst getName] twin
    } else {
      puts [format "ECO: clock driver %s (%s) reaches %.1f ps and has no larger size or twin here" [$inst getName] $master $worst]
      continue
    }
    puts [format "ECO: clock driver %s (%s) reaches %.1f ps at its sinks, %s" [$inst getName] $master $worst [dict get $clock_fixes [$inst getName]]]
  }
}

# The placement ECO reroutes incrementally with the stock router. A block that
# routes with CUGR (the top) leaves it out, since its incremental mode has not
# been tried here; its misses stay in the report.
set router_options [expr {[info exists global_route_options] ? $global_route_options : {}}]
if {"-use_cugr" in $router_options} {
  puts "ECO: the block routes with CUGR, so the placement ECO is left out ([llength $hold_loads] hold endpoints, $slew_pins slew pins)"
} elseif {[llength $hold_loads] || $slew_pins || [dict size $clock_fixes]} {
  set dbu [$block getDbUnitsPerMicron]
  # Lock the placed cells, so that only new cells move, and remember each
  # cell's master and place, to find the nets whose pins change.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  unset_dont_use [get_lib_cells */$eco_hold_cell]
  global_route {*}$router_options -start_incremental
  set touched {}
  set count 0
  foreach name $hold_loads {
    incr count
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lappend touched [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    # An SRAM's input pin loads a hold cell's weak output past the slew limit
    # (slice-18: HB2xp67 at 0.365 ns at SS), so a macro pin takes a buffer.
    set cell [expr {[[[$iterm getInst] getMaster] isBlock] ? $eco_macro_hold_cell : $eco_hold_cell}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  }

  # upsize or twin the clock drivers over the limit
  set twins 0
  dict for {name fix} $clock_fixes {
    set inst [$block findInst $name]
    if {$fix eq "upsize"} {
      $inst setPlacementStatus PLACED
      $inst swapMaster [$database findMaster [dict get $clock_next_size [[$inst getMaster] getName]]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    lassign [$inst getLocation] driver_x driver_y
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set far [lrange [lsort -real -index 0 -decreasing $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
    incr twins
    set twin [odb::dbInst_create $block [$inst getMaster] clkbuf_eco_${eco_stage}_$twins]
    set twin_net [odb::dbNet_create $block clknet_eco_${eco_stage}_$twins]
    $twin_net setSigType CLOCK
    if {[$output_net getNonDefaultRule] ne "NULL"} {
      $twin_net setNonDefaultRule [$output_net getNonDefaultRule]
    }
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $twin_net
      }
    }
    set x_sum 0.0
    set y_sum 0.0
    foreach sink $far {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $twin_net
      set x_sum [expr {$x_sum + [lindex $sink 2]}]
      set y_sum [expr {$y_sum + [lindex $sink 3]}]
    }
    $twin setLocation [expr {round($x_sum / [llength $far])}] [expr {round($y_sum / [llength $far])}]
    $twin setPlacementStatus PLACED
    lappend touched $input_net $output_net $twin_net
    puts [format "ECO: %s hands %d of its %d sinks to %s at (%.1f, %.1f)" $name [llength $far] [llength $sinks] [$twin getName] \
      [expr {$x_sum / [llength $far] / $dbu}] [expr {$y_sum / [llength $far] / $dbu}]]
  }
  global_connect
  # A driver without a stronger twin (slice-10: an AO21x2, a hold cell and a
  # BUFx16f, up to 0.41 ns on the wire's far pins) hands its slow loads to a
  # buffer half way along the wire, which halves the wire that each drives.
  set upsized 0
  set split 0
  dict for {name slew} $slew_drivers {
    set inst [$block findInst $name]
    set stronger [stronger_master [$inst getMaster]]
    if {$stronger ne "NULL"} {
      $inst setPlacementStatus PLACED
      $inst swapMaster $stronger
      incr upsized
      continue
    }
    # Take each pin by itself, because a list of escaped names passed as one
    # argument loses its bus bits (slice-11: eg_flit[97] not found).
    set loads {}
    foreach load [lsort -unique [dict get $slew_loads $name]] {
      lappend loads [get_pins $load]
    }
    lassign [$inst getLocation] x y
    set x_sum 0.0
    set y_sum 0.0
    foreach load $loads {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
      set x_sum [expr {$x_sum + $load_x}]
      set y_sum [expr {$y_sum + $load_y}]
    }
    set middle_x [expr {($x + $x_sum / [llength $loads]) / 2.0 / $dbu}]
    set middle_y [expr {($y + $y_sum / [llength $loads]) / 2.0 / $dbu}]
    incr split
    insert_buffer -buffer_cell $eco_split_buffer -load_pins $loads -location [list $middle_x $middle_y] \
      -buffer_name slew_split_${eco_stage}_$split -net_name slew_split_net_${eco_stage}_$split
    puts [format "ECO: %s (%s) drives %d pins up to %.1f ps and has no stronger twin; a buffer at (%.1f, %.1f) takes them" \
      $name [[$inst getMaster] getName] [llength $loads] $slew $middle_x $middle_y]
  }
  puts "ECO: $upsized drivers upsized and $split nets split for slew"

  detailed_placement
  # every net of a new, resized or moved cell is routed again
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $count delay cells ($eco_hold_cell) for hold, $changed cells new, resized or moved, [llength $touched] nets to route again"
  check_placement -verbose

  # Find the pins' access points again: the router kept those of the first
  # route, and a flop whose D net the ECO changed had none left (slice-12, DRT-1231).
  pin_access
  global_route {*}$router_options -end_incremental
  detailed_route -output_drc $build_dir/reports/$eco_stage.drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "ECO: detailed route violations $violations"
  if {$violations > 0 || ![design_is_routed]} {
    write_db $build_dir/$eco_stage.failed.odb
    stop_flow "the placement ECO's route left $violations violations, see $eco_stage.failed.odb"
  }
} else {
  puts "ECO: no hold endpoint below zero and no slew miss, so no cell is placed"
}

# Read the wires again, because the timer's update after the swaps can report a
# stale worst slack. Nets that the placement ECO routed anew have no extracted
# wires here; the finish stage extracts them.
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/$source_stage.spef
}

# check and save
check_vt_share
report_corner_timing $eco_stage
report_cells $eco_stage
save_stage $eco_stage
