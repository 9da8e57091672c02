# Clock balance on the routed wires

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$design/clock_groups.tcl

# The tree stage balances the strip on estimated wires. The routed trunks
# carry the clock rule's double width and come out faster than estimated, and
# more so towards the PHY end (top-21: group means 17.9 ps apart at the tree
# stage, 42.0 ps at SS once routed). This step moves the top's own tree
# buffers from LVT to RVT to slow the earliest groups, or to SLVT to speed up
# the latest. A flavour shares its layout and pins, so the routed wires stay
# as they are. The flow does not run this step: on top-21 it met the balance,
# but flat timing then missed setup by 7.6 ps at SS from the PHY end's
# link_active into slice 0, whose path had lived on the imbalance. Run it by
# hand after the third ECO round, as make did at commit 9a0f207.
set ::clock_tree_built 1
set ::stage_start [clock seconds]
set stage 5_4_eco
load_stage_corners $build_dir/$stage.odb
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
set block [ord::get_db_block]
set database [ord::get_db]

# time at most 100 registers of a group, evenly taken
set sinks_by_group [clock_group_sinks]
if {[dict exists $sinks_by_group ""]} {
  stop_flow "clock sinks are driven by no tap"
}
set samples [dict map {group sinks} $sinks_by_group {
  set stride [expr {max(1, [llength $sinks] / 100)}]
  set sample {}
  for {set index 0} {$index < [llength $sinks]} {incr index $stride} {
    lappend sample [lindex $sinks $index]
  }
  set sample
}]

# Sum, over the corners, how far each group's mean lies more than the goal
# ahead of the latest group. Zero means every corner is within the goal.
set clock_balance_goal 20.0
proc balance_cost {} {
  global samples timing_corners clock_balance_goal
  set cost 0.0
  set spreads {}
  foreach corner $timing_corners {
    set means [lmap {group figures} [clock_group_arrivals $samples $corner] {lindex $figures 2}]
    set latest [tcl::mathfunc::max {*}$means]
    foreach mean $means {
      set cost [expr {$cost + max(0.0, $latest - $mean - $clock_balance_goal)}]
    }
    lappend spreads [expr {$latest - [tcl::mathfunc::min {*}$means]}]
  }
  return [list $cost $spreads]
}

proc worst_slacks {} {
  global timing_corners
  set slacks [list [sta::worst_slack -corner [lindex $timing_corners 0] -max]]
  foreach corner $timing_corners {
    lappend slacks [sta::worst_slack -corner $corner -min]
  }
  return $slacks
}

proc flavour_swap {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" twin]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  return 1
}

# the top's own tree buffers below the trunk and above the trees that CTS built
set candidates [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[regexp {^clock_(node|tap|entry|root|delay)_} $name] && [string match *_ASAP7_75t_L [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set candidates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates]

lassign [balance_cost] cost spreads
set slacks_before [worst_slacks]
puts [format "clock balance: before, cost %.1f ps, group means within %s ps at %s" $cost [join [lmap value $spreads {format %.1f $value}] " and "] [join $timing_corners " and "]]

# Take, in each round, the swap that lowers the cost most. A swap may lower
# a worst slack only while it stays above 5 ps, which leaves room for the
# gap between the flow's timing and sign-off's.
set slack_floor 5.0
set swapped {}
for {set round 1} {$round <= 12 && $cost > 0.0} {incr round} {
  set best ""
  set best_cost $cost
  foreach inst $candidates {
    if {$inst in $swapped} continue
    foreach flavour {R SL} {
      flavour_swap $inst L $flavour
      lassign [balance_cost] trial
      set allowed 1
      foreach before $slacks_before after [worst_slacks] {
        if {$after < min($before, $slack_floor)} {
          set allowed 0
        }
      }
      flavour_swap $inst $flavour L
      if {$allowed && $trial < $best_cost - 0.5} {
        set best [list $inst $flavour]
        set best_cost $trial
      }
    }
  }
  if {$best eq ""} break
  lassign $best inst flavour
  flavour_swap $inst L $flavour
  lappend swapped $inst
  lassign [balance_cost] cost spreads
  puts [format "clock balance: round %d, %s to %s, cost %.1f ps, group means within %s ps" $round [$inst getName] $flavour $cost [join [lmap value $spreads {format %.1f $value}] " and "]]
}

# Read the wires again, so that the report counts no stale slack.
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
lassign [balance_cost] cost spreads
foreach spread $spreads corner $timing_corners {
  if {$spread > $clock_group_limit} {
    stop_flow [format "clock group means %.1f ps apart at %s after %d swaps, more than %.1f ps" $spread $corner [llength $swapped] $clock_group_limit]
  }
}
puts [format "clock balance: %d tree buffers swapped, group means within %s ps" [llength $swapped] [join [lmap value $spreads {format %.1f $value}] " and "]]

report_clock_groups $build_dir/reports/${stage}_balance.clock_groups.rpt
check_vt_share
report_corner_timing ${stage}_balance
save_stage $stage
