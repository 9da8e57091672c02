# Top clock balance on the routed wires

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$design/clock_groups.tcl

set ::clock_tree_built 1
load_stage_corners $build_dir/5_route.odb
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_clock_groups $build_dir/reports/5_1_clock_before.clock_groups.rpt
set block [ord::get_db_block]
set database [ord::get_db]

# The tree stage balances the groups on its wire estimate, but the routed trunk
# is slower: top-08's groups rose from the inner end to the PHY end by 162 ps
# at SS, about 80 ps a trunk stage. Only threshold voltage changes here, since
# the three flavours share one layout and the routed clock wires stay valid.
# The trunk goes to SLVT and the early groups' delay chains are slowed. A
# slowed chain gains about three times as much at SS as at FF, while the trunk
# loses alike at both, so this cannot balance both corners: on top-08 it took
# the group means from 162.2 to 98.6 ps apart at SS and from 151.3 to 87.0 ps
# at FF, and setup before the timing ECO from -129.0 to -17.2 ps. Slowing the
# chains alone, with the trunk as it was, left 110.9 and 96.3 ps.
proc flavour_of {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

proc swap_flavour {inst flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$flavour name
  $inst swapMaster [[ord::get_db] findMaster $name]
}

# speed up the trunk
set trunk_swaps 0
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] && [flavour_of $inst] ne "SL"} {
    swap_flavour $inst SL
    incr trunk_swaps
  }
}
puts "clock ECO: $trunk_swaps trunk buffers to SLVT"

# sample the groups as the tree stage does
set sinks_by_group [clock_group_sinks]
set samples [dict map {group sinks} $sinks_by_group {
  set stride [expr {max(1, [llength $sinks] / 200)}]
  set sample {}
  for {set index 0} {$index < [llength $sinks]} {incr index $stride} {
    lappend sample [lindex $sinks $index]
  }
  set sample
}]

# find each group's chain owners, its tap and any hub above it
set owners {}
foreach group [dict keys $sinks_by_group] {
  set tap [$block findInst clock_tap_$group]
  dict lappend owners clock_tap_$group $group
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  while {[string match clock_delay_* [[$driver getInst] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {[string match clock_hub_* [[$driver getInst] getName]]} {
    dict lappend owners [[$driver getInst] getName] $group
  }
}

# Slow the early groups one flavour step at a time along their chains, SLVT
# to LVT to RVT, nearest buffer first, and step back where a group overshoots.
# A hub moves by the least that its groups need.
set flavour_order {SL L R}
set clock_eco_tolerance 6.0
set clock_eco_step 6.0
for {set round 1} {$round <= 40} {incr round} {
  set means [corner_mean_arrivals $samples]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set changed 0
  dict for {owner groups} $owners {
    set deficit [tcl::mathfunc::min {*}[lmap group $groups {expr {$target - [dict get $means $group]}}]]
    set chain [delay_chain $owner]
    if {$deficit > $clock_eco_tolerance} {
      set steps [expr {max(1, int($deficit / $clock_eco_step / 2))}]
      foreach inst $chain {
        set index [lsearch $flavour_order [flavour_of $inst]]
        if {$index < 0 || $index == [llength $flavour_order] - 1} continue
        swap_flavour $inst [lindex $flavour_order [expr {$index + 1}]]
        incr changed
        if {[incr steps -1] == 0} break
      }
    }
  }
  puts [format "clock ECO: round %d, target %.1f ps (mean of the corners), %d chain buffers slowed" $round $target $changed]
  if {!$changed} break
}

# report and check
set spreads [report_clock_groups $build_dir/reports/5_1_clock.clock_groups.rpt]
set slow [lindex $timing_corners 0]
if {[dict get $spreads $slow] > $clock_group_limit} {
  puts [format "clock ECO: group means still %.1f ps apart at %s, over %.1f ps" [dict get $spreads $slow] $slow $clock_group_limit]
}
report_corner_timing 5_1_clock
save_stage 5_1_clock
file copy -force $build_dir/5_route.spef $build_dir/5_1_clock.spef
