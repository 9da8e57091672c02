# Top, after the flow's global placement stage: a repeater beside each slice
# output whose nearest load lies further than driver_repeater_reach.
#
# The channel repeaters skip the channel within repeater_driver_gap of their
# driver, which leaves the bus hops between neighbouring slices alone. A slice
# output on one edge whose loads lie beyond the slice's other edge then drove a
# whole slice height of wire from the slice's own output cell: on top-13,
# u_slice4/ntc_tx[7] ran 135 um (39 fF) to the first channel repeater, whose
# input read 0.327 ns at SS against the specification's 0.32 ns. Here such a
# net gets a repeater just outside the slice's edge at the driver, and the
# channel repeaters take the wire on from there. Detailed placement in the
# next stage legalizes it.

source flow/lib/common.tcl

read_physical
read_db $build_dir/3_1_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $repeater_cell]
set reach [expr {round($driver_repeater_reach * $dbu)}]
set offset [expr {round($channel_height / 2 * $dbu)}]
set die [$block getDieArea]

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set count 0
set nearest_sum 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $slice_master} continue
  lassign [term_center $driver] driver_x driver_y
  set loads {}
  set nearest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [term_center $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
    lassign [term_center $bterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest <= $reach} continue

  # just outside the edge of the slice that holds the pin
  set slice_box [[$driver getInst] getBBox]
  if {$driver_y - [$slice_box yMin] < [$slice_box yMax] - $driver_y} {
    set y [expr {[$slice_box yMin] - $offset}]
  } else {
    set y [expr {[$slice_box yMax] + $offset}]
  }
  set x [expr {min(max($driver_x - [$master getWidth] / 2, [$die xMin] + $dbu), [$die xMax] - $dbu - [$master getWidth])}]

  incr count
  incr nearest_sum $nearest
  set repeater [odb::dbInst_create $block $master driver_repeater_$count]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set output [odb::dbNet_create $block driver_repeater_${count}_net]
  [$repeater findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$repeater findITerm A] connect $net
}
if {$count} {
  puts [format "%d driver repeaters beside slice outputs whose nearest load lay %.1f um away on average" $count [expr {$nearest_sum / double($count) / $dbu}]]
} else {
  puts "no slice output has its nearest load further than $driver_repeater_reach um"
}
global_connect
save_stage 3_1_global
