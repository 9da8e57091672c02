# Clock trim on the routed wires

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$design/clock_groups.tcl

# The tree stage balances the strip on estimated wires. The routed trunks
# carry the clock rule's double width and come out faster than estimated, and
# more so towards the PHY end. This step slows, from LVT to RVT, the one
# buffer that feeds a slice or an end alone (a slice's tap, an end's entry
# buffer) where every group below it arrives more than the plan's 30 ps ahead
# of the latest group at SS. It speeds up no group: the PHY end's link_active
# reaches slice 0 on the skew that the early PHY end gives it, and a greedy
# search over the whole tree (clock_balance.tcl) cost that path 22 ps in flat
# timing. A flavour shares its cell's layout, so no wire changes. make targets
# judges the balance on the finished database, with the inner end as one group
# and each slice at its own registers' mean, so its figures differ a little
# from those printed here.
set ::clock_tree_built 1
set ::stage_start [clock seconds]
set stage 5_4_eco
load_stage_corners $build_dir/$stage.odb
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
set block [ord::get_db_block]
set slow_corner [lindex $timing_corners 0]

# The nearest tap or entry buffer at or above a group's tap or root.
proc feeding_buffer {group} {
  set inst [[ord::get_db_block] findInst clock_root_$group]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst clock_tap_$group]
  }
  while {$inst ne "NULL"} {
    if {[regexp {^clock_(tap|entry)_} [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return NULL
}

proc group_means {samples corner} {
  dict map {group figures} [clock_group_arrivals $samples $corner] {lindex $figures 2}
}

proc print_means {tag samples} {
  global timing_corners
  foreach corner $timing_corners {
    set means [group_means $samples $corner]
    set values [dict values $means]
    puts [format "clock trim: %s at %s, %s, group means within %.1f ps" $tag $corner \
      [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] ", "] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}

# time at most 200 registers of a group, evenly taken
set sinks_by_group [clock_group_sinks]
if {[dict exists $sinks_by_group ""]} {
  stop_flow "clock sinks are driven by no tap"
}
set samples [dict map {group sinks} $sinks_by_group {
  set stride [expr {max(1, [llength $sinks] / 200)}]
  set sample {}
  for {set index 0} {$index < [llength $sinks]} {incr index $stride} {
    lappend sample [lindex $sinks $index]
  }
  set sample
}]
print_means before $samples

# gather the groups below each feeding buffer
set means [group_means $samples $slow_corner]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set below {}
dict for {group mean} $means {
  set buffer [feeding_buffer $group]
  if {$buffer eq "NULL"} {
    stop_flow "no slice tap or entry buffer feeds clock group $group"
  }
  dict lappend below [$buffer getName] [expr {$latest - $mean}]
}

# slow each buffer whose groups all lie beyond the limit
set swapped 0
dict for {name leads} [dict map {name leads} $below {lsort -real $leads}] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[lindex $leads 0] <= $clock_group_limit} continue
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} {
    puts "clock trim: $name is $master, not LVT, and stays"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  incr swapped
  puts [format "clock trim: %s from %s to %s, its groups %s ps ahead of the latest at %s" $name $master $twin \
    [join [lmap lead $leads {format %.1f $lead}] " and "] $slow_corner]
}

# Read the wires again, so that the report counts no stale slack.
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
print_means "after $swapped swaps" $samples
report_clock_groups $build_dir/reports/${stage}_trim.clock_groups.rpt
check_vt_share
report_corner_timing ${stage}_trim
foreach corner $timing_corners {
  foreach side {max min} {
    if {$side eq "max" && $corner ne $slow_corner} continue
    set slack [sta::worst_slack -corner $corner -$side]
    if {$slack < 0.0} {
      stop_flow [format "clock trim left a %s miss of %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] $slack $corner]
    }
  }
}
save_stage $stage
