# Where the top's global route overflows: layer, gcell, region and nets
#
# CUGR writes no congestion markers here, but it leaves each gcell's capacity
# and usage on the database's gcell grid, which the routed database keeps (the
# top routes globally once, as it does not repair at global route). This step
# reads them from the route stage's database (5_route.odb), lists every gcell
# and layer whose usage exceeds its capacity with its region of the strip and
# the nets whose route guides cover it, and sums the overflow by layer and
# region. It is not a stage of the flow and feeds no stamp: `make top-overflow`.
#
# The grid's usage holds fractional demand (via stubs), and its capacity may be
# fractional too, so its excess, rounded per gcell, is not the router's "Total
# wire overflow" (top-15: 18 against 22; 53.9 unrounded over 230 layer
# gcells). Both totals are printed. The check that the two describe the same
# route is the router's own bottleneck, "Bottleneck: (layer, x, y)" in the
# route log with the layer counted from M1 as 0: that gcell must be among the
# listed ones. The step stops if the log has no bottleneck, or the grid, its
# gcells or that gcell's overflow are missing.

source flow/lib/common.tcl

set source_db [expr {[info exists ::env(GCELL_DB)] ? $::env(GCELL_DB) : "$build_dir/5_route.odb"}]
set report_file [expr {[info exists ::env(GCELL_REPORT)] ? $::env(GCELL_REPORT) : "$build_dir/reports/5_route.gcell_overflow.rpt"}]
read_physical
read_db $source_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "gcell overflow: $source_db has no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} {
  error "gcell overflow: the gcell grid of $source_db is empty"
}
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]

# regions from south to north, as in the route stage's region report
set slice_pitch [expr {$slice_height + $channel_height}]
set regions [list [list "inner end" 0.0 $inner_end_height]]
for {set index 0} {$index < $slice_count} {incr index} {
  set bottom [expr {$inner_end_height + $index * $slice_pitch}]
  lappend regions [list "slice $index" $bottom [expr {$bottom + $slice_height}]]
  if {$index < $slice_count - 1} {
    lappend regions [list "channel $index" [expr {$bottom + $slice_height}] [expr {$bottom + $slice_pitch}]]
  }
}
lappend regions [list "PHY end" [expr {$core_top - $phy_end_height}] 1e9]
proc region_of {y} {
  foreach region $::regions {
    lassign $region name bottom top
    if {$y >= $bottom && $y < $top} {
      return $name
    }
  }
  return "outside"
}

# every routing layer's gcells over capacity
set cells {}
set layer_sum [dict create]
set region_sum [dict create]
set total 0
set checked 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  for {set ix 0} {$ix < [llength $xs] - 1} {incr ix} {
    for {set iy 0} {$iy < [llength $ys] - 1} {incr iy} {
      # the grid holds whole track counts as reals
      set capacity [expr {round([$grid getCapacity $layer $ix $iy])}]
      set usage [expr {round([$grid getUsage $layer $ix $iy])}]
      incr checked
      if {$usage <= $capacity} continue
      set excess [expr {$usage - $capacity}]
      set x0 [expr {[lindex $xs $ix] / double($dbu)}]
      set y0 [expr {[lindex $ys $iy] / double($dbu)}]
      set x1 [expr {[lindex $xs [expr {$ix + 1}]] / double($dbu)}]
      set y1 [expr {[lindex $ys [expr {$iy + 1}]] / double($dbu)}]
      set region [region_of [expr {($y0 + $y1) / 2}]]
      lappend cells [list $name $ix $iy $x0 $y0 $x1 $y1 $capacity $usage $excess $region]
      dict incr layer_sum $name $excess
      dict incr region_sum $region $excess
      incr total $excess
    }
  }
}
if {!$checked} {
  error "gcell overflow: no routing layer's gcell was read"
}

# the nets whose guides cover each overflowing gcell
array set covering {}
if {[llength $cells]} {
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      foreach cell $cells {
        lassign $cell name ix iy x0 y0 x1 y1
        if {$name ne $layer} continue
        if {[$box xMax] <= round($x0 * $dbu) || [$box xMin] >= round($x1 * $dbu)} continue
        if {[$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} continue
        lappend covering($name,$ix,$iy) [$net getName]
      }
    }
  }
}

set report [open $report_file w]
puts $report "# gcells over capacity after global route, read from the gcell grid of $source_db"
puts $report "# $checked layer gcells read; total overflow $total"
puts $report ""
puts $report [format "%-6s %6s %6s  %-22s %-22s %4s %5s %6s  %-10s %s" layer ix iy "x0 - x1 (um)" "y0 - y1 (um)" cap usage excess region nets]
foreach cell [lsort -index 4 -real $cells] {
  lassign $cell name ix iy x0 y0 x1 y1 capacity usage excess region
  set nets [expr {[info exists covering($name,$ix,$iy)] ? [lsort -unique $covering($name,$ix,$iy)] : {}}]
  puts $report [format "%-6s %6d %6d  %-22s %-22s %4d %5d %6d  %-10s %s" $name $ix $iy \
    [format "%.3f - %.3f" $x0 $x1] [format "%.3f - %.3f" $y0 $y1] $capacity $usage $excess $region [join $nets " "]]
}
puts $report ""
puts $report "# overflow by layer"
dict for {name excess} $layer_sum {
  puts $report [format "%-10s %6d" $name $excess]
}
puts $report "# overflow by region"
dict for {name excess} $region_sum {
  puts $report [format "%-10s %6d" $name $excess]
}
close $report
puts "gcell overflow: [llength $cells] layer gcells over capacity, total $total, see $report_file"

set route_log [expr {[info exists ::env(ROUTE_LOG)] ? $::env(ROUTE_LOG) : "$build_dir/logs/5_route.log"}]
set channel [open $route_log]
set log_text [read $channel]
close $channel
if {![regexp {Total wire overflow:\s+(\d+)} $log_text -> router_total]} {
  error "gcell overflow: no total wire overflow in $route_log"
}
if {![regexp {Bottleneck:\s+\((\d+), (\d+), (\d+)\)} $log_text -> level bottleneck_x bottleneck_y]} {
  error "gcell overflow: no bottleneck in $route_log"
}
set bottleneck_layer [[$tech findRoutingLayer [expr {$level + 1}]] getName]
set found 0
foreach cell $cells {
  lassign $cell name ix iy
  if {$name eq $bottleneck_layer && $ix == $bottleneck_x && $iy == $bottleneck_y} {
    set found 1
  }
}
if {!$found} {
  error "gcell overflow: the router's bottleneck ($bottleneck_layer, $bottleneck_x, $bottleneck_y) is not over capacity on the grid of $source_db"
}
puts "gcell overflow: the router's bottleneck ($bottleneck_layer, $bottleneck_x, $bottleneck_y) is among the listed gcells; the router's total is $router_total, the grid's rounded excess $total"
