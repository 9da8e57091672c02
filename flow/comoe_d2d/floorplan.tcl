# Comoe-D2D top floorplan

set block [ord::get_db_block]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {microns step} {
  return [expr {round($microns / $step) * $step}]
}

# find the slices, in order of their index, and the PHY
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set phy_inst [$block findInst u_phy]
if {[llength $slices] != $slice_count || $phy_inst eq "NULL"} {
  stop_flow "expected $slice_count slices u_slice* and the PHY u_phy, found [llength $slices] slices"
}
if {$die_width < $phy_width + 2 * $phy_keepout} {
  stop_flow "the slices' width of $die_width um is below the PHY and its keep-out"
}

# the core ends at the PHY keep-out, so that no row or core strap reaches it
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, rows up to %.3f um" $die_width $die_height $core_top]

# stack the slices from the south, full width, across the rounded core edge
set slice_pitch [expr {$slice_height + $channel_height}]
foreach entry $slices {
  lassign $entry index inst
  $inst setOrient R0
  $inst setLocation 0 [to_dbu [expr {$inner_end_height + $index * $slice_pitch}]]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at y %.3f um" [$inst getName] [expr {$inner_end_height + $index * $slice_pitch}]]
}

# PHY flush with the north edge, pins facing south
set phy_x [snap [expr {($die_width - $phy_width) / 2}] $macro_grid]
set phy_y [expr {$core_top + $phy_keepout}]
$phy_inst setOrient R0
$phy_inst setLocation [to_dbu $phy_x] [to_dbu $phy_y]
$phy_inst setPlacementStatus FIRM
puts [format "floorplan: %s at %.3f, %.3f um" [$phy_inst getName] $phy_x $phy_y]

# keep cells out of the PHY keep-out, which spans the full width because the
# slivers beside the PHY would have no VDD
odb::dbBlockage_create $block 0 [to_dbu $core_top] [to_dbu $die_width] [to_dbu $die_height]

# remove rows under the slices, then tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y $slice_row_halo

# find the columns that the slices' M5 pins leave free
set pin_spans {}
foreach mterm [[[lindex $slices 0 1] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend pin_spans [list [to_um [$box xMin]] [to_um [$box xMax]]]
      }
    }
  }
}
set clearance 0.1
set windows {}
set free_from 0.3
foreach span [concat [lsort -real -index 0 $pin_spans] [list [list [expr {$die_width - 0.3}] $die_width]]] {
  lassign $span low high
  if {$low - $clearance - $free_from >= $channel_strap_width} {
    lappend windows [expr {($free_from + $low - $clearance) / 2}]
  }
  set free_from [expr {max($free_from, $high + $clearance)}]
}

# channel straps in those columns, about evenly spaced, alternating VDD and
# VSS; a column under an M7 strap is skipped, because pdngen then drops its
# via stack to M8 and with it the strap
set m7_offset [snap [expr {$m7_pair_pitch / 2}] 0.064]
set m7_reach [expr {$m7_strap_width + $m7_strap_spacing + $m7_strap_width / 2 + 0.5}]
set strap_columns {}
set next_x 0.0
foreach x $windows {
  set from_m7 [expr {fmod($x - $m7_offset + $m7_pair_pitch, $m7_pair_pitch)}]
  if {$from_m7 < $m7_reach || $from_m7 > $m7_pair_pitch - $m7_strap_width / 2 - 0.5} {
    continue
  }
  if {$x >= $next_x} {
    lappend strap_columns [list [snap $x 0.048] [expr {[llength $strap_columns] % 2 ? "VSS" : "VDD"}]]
    set next_x [expr {$x + $channel_strap_pitch}]
  }
}
if {[llength $strap_columns] < 2} {
  stop_flow "the slices' M5 pins leave no column for the channel straps"
}
puts "floorplan: [llength $strap_columns] channel strap columns from [llength $windows] free ones"

# south edge pins on M5, clock in the middle, clear of the strap columns
set pin_slots {}
for {set x [expr {0.012 + $pin_pitch}]} {$x < $die_width - $pin_pitch} {set x [expr {$x + $pin_pitch}]} {
  set free 1
  foreach column $strap_columns {
    if {abs($x - [lindex $column 0]) < $channel_strap_width / 2 + 0.1} {
      set free 0
    }
  }
  if {$free} {
    lappend pin_slots $x
  }
}
set pin_lists {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  lappend pin_lists $names
}
set clock_group [lsearch -exact $pin_groups $clock_port]
set west_pins [concat {*}[lrange $pin_lists 0 [expr {$clock_group - 1}]]]
set east_pins [concat {*}[lrange $pin_lists [expr {$clock_group + 1}] end]]
set clock_slot 0
for {set slot 0} {$slot < [llength $pin_slots]} {incr slot} {
  if {abs([lindex $pin_slots $slot] - $die_width / 2) < abs([lindex $pin_slots $clock_slot] - $die_width / 2)} {
    set clock_slot $slot
  }
}
set first_west [expr {$clock_slot - 2 - [llength $west_pins]}]
set last_east [expr {$clock_slot + 3 + [llength $east_pins]}]
if {$first_west < 0 || $last_east > [llength $pin_slots]} {
  stop_flow "[expr {[llength $west_pins] + [llength $east_pins] + 1}] pins do not fit on the south edge"
}
set placements [list [list $clock_port [lindex $pin_slots $clock_slot]]]
foreach name $west_pins slot [lrange $pin_slots $first_west [expr {$clock_slot - 3}]] {
  lappend placements [list $name $slot]
}
foreach name $east_pins slot [lrange $pin_slots [expr {$clock_slot + 3}] [expr {$last_east - 1}]] {
  lappend placements [list $name $slot]
}
foreach placement $placements {
  lassign $placement name x
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0.24] -pin_size {0.024 0.48} -force_to_die_boundary
}
puts "floorplan: [llength $placements] pins on the south edge, clock at [format %.3f [lindex $pin_slots $clock_slot]] um"

# supply nets, VDDQ on the PHY alone
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDQ -inst_pattern [$phy_inst getName] -pin_pattern {^VDDQ$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDQ

# core grid: rails, channel straps, M7 pairs over the slices
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach column $strap_columns {
  lassign $column x net
  add_pdn_stripe -grid top -layer M5 -width $channel_strap_width -pitch $die_width -offset $x \
    -number_of_straps 1 -nets $net
}
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_pair_pitch -offset $m7_offset -nets {VDD VSS}

# one M8 pair centred in every channel, one at each edge of both ends, and
# the rest evenly between them, at least a pitch apart; an offset counts
# from the bottom of the core to the first strap's centre line
set m8_pair_span [expr {2 * $upper_strap_width + $m8_pair_gap}]
set phy_end_floor [expr {$core_top - $phy_end_height}]
set anchors [list [expr {$core_margin + $m8_pair_span / 2 + 0.5}] \
  [expr {$inner_end_height - $slice_row_halo - $m8_pair_span / 2}]]
set pitches [list $m8_end_pair_pitch]
for {set index 0} {$index < $slice_count - 1} {incr index} {
  lappend anchors [expr {$inner_end_height + ($index + 1) * $slice_pitch - $channel_height / 2}]
  lappend pitches $m8_pair_pitch
}
lappend anchors [expr {$phy_end_floor + $slice_row_halo + $m8_pair_span / 2}] [expr {$core_top - $m8_pair_span - 0.5}]
lappend pitches $m8_pair_pitch $m8_end_pair_pitch
set m8_centers {}
foreach low [lrange $anchors 0 end-1] high [lrange $anchors 1 end] pitch $pitches {
  set steps [expr {max(1, int(($high - $low) / $pitch))}]
  for {set step 0} {$step < $steps} {incr step} {
    lappend m8_centers [expr {$low + $step * ($high - $low) / $steps}]
  }
}
lappend m8_centers [lindex $anchors end]
foreach center $m8_centers {
  add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing $m8_pair_gap \
    -pitch $core_top -offset [snap [expr {$center - $m8_pair_span / 2 + $upper_strap_width / 2 - $core_margin}] 0.08] \
    -number_of_straps 1 -nets {VDD VSS}
}
puts "floorplan: [llength $m8_centers] M8 pairs"

# M9 straps, VSS on the columns that continue over the PHY; they start a
# quarter pitch in from the PHY's west edge, so that no strap straddles a
# joint between the pieces of the PHY's supply stripes, which are two pitches
set m9_offset [snap [expr {fmod($phy_x + $m9_pair_pitch / 4, $m9_pair_pitch)}] 0.08]
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width \
  -spacing $m9_pair_gap -pitch $m9_pair_pitch -offset $m9_offset -nets {VSS VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices join the M7 straps on their M6 supply pins
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# VDDQ and VSS over the PHY, on the columns of the core M9 pairs
define_pdn_grid -name phy -macro -instances [$phy_inst getName] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid phy -layer M9 -width $upper_strap_width \
  -spacing $m9_pair_gap -pitch $m9_pair_pitch \
  -offset [snap [expr {fmod($m9_offset - fmod($phy_x, $m9_pair_pitch) + $m9_pair_pitch, $m9_pair_pitch)}] 0.08] -nets {VSS VDDQ}
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114

pdngen

# Feed the last rows of both ends, where the registers at the slices' and the
# PHY's pins sit, with short M5 straps down from the edge's M8 pair. Each copies
# the vias of a channel strap of its net and stands between two M7 pairs, so
# that its via stack to M8 meets no M7 strap.
set m5 [[ord::get_db_tech] findLayer M5]
set m8 [[ord::get_db_tech] findLayer M8]
set stubs 0
foreach edge [list [expr {$inner_end_height - $slice_row_halo}] $core_top] {
  set taken [lmap column $strap_columns {lindex $column 0}]
  foreach {net_name places} {VDD {0.4 0.3 0.5} VSS {0.76 0.86 0.66}} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set boxes {}
    foreach wire [$net getSWires] {
      lappend boxes {*}[$wire getWires]
    }
    set strap ""
    foreach box $boxes {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box yMax] <= [to_dbu $edge] && ($strap eq "" || [$box yMax] > [$strap yMax])} {
        set strap $box
      }
    }
    set channel ""
    foreach box $boxes {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box yMin] < [$strap yMin] && [$box yMax] > [to_dbu [expr {$edge - 1.0}]] && [$box yMax] <= [to_dbu [expr {$edge + 1.0}]]} {
        set channel $box
        break
      }
    }
    if {$channel eq ""} {
      stop_flow "no $net_name channel strap reaches the edge at $edge um"
    }
    set vias {}
    set fills {}
    foreach box $boxes {
      if {![$box isVia]} {
        # copy pdngen's patches too, which square the stacked vias' landings (M6.AUX.3 forbids their jogs)
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box getWireShapeType] eq "DRCFILL" && $center_x > [$channel xMin] && $center_x < [$channel xMax] && $center_y > [$strap yMin] && $center_y < [$channel yMax]} {
          lappend fills [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      lassign [$box getViaXY] via_x via_y
      if {$via_x > [$channel xMin] && $via_x < [$channel xMax] && $via_y > [$strap yMin] && $via_y < [$channel yMax]} {
        set via [$box getBlockVia]
        lappend vias [list [expr {$via eq "NULL" ? [$box getTechVia] : $via}] $via_x $via_y]
      }
    }
    for {set pair [expr {fmod($m7_offset, $m7_pair_pitch) - $m7_pair_pitch}]} {$pair < $die_width} {set pair [expr {$pair + $m7_pair_pitch}]} {
      foreach place $places {
        set x [snap [expr {$pair + $place * $m7_pair_pitch}] 0.048]
        set clear [expr {$x > 0.5 && $x < $die_width - 0.5}]
        foreach other $taken {
          if {abs($other - $x) < 1.0} {
            set clear 0
          }
        }
        if {!$clear} {
          continue
        }
        set shift [expr {[to_dbu $x] - ([$channel xMin] + [$channel xMax]) / 2}]
        odb::dbSBox_create $swire $m5 [expr {[$channel xMin] + $shift}] [$strap yMin] [expr {[$channel xMax] + $shift}] [$channel yMax] STRIPE
        foreach via $vias {
          lassign $via block_via via_x via_y
          odb::dbSBox_create $swire $block_via [expr {$via_x + $shift}] $via_y STRIPE
        }
        foreach fill $fills {
          lassign $fill layer x_low y_low x_high y_high
          odb::dbSBox_create $swire $layer [expr {$x_low + $shift}] $y_low [expr {$x_high + $shift}] $y_high DRCFILL
        }
        lappend taken $x
        incr stubs
        break
      }
    }
  }
}
puts "floorplan: $stubs short M5 straps along the ends' edges"

# join the PHY's VSS straps to the core VSS across the keep-out
set m9 [[ord::get_db_tech] findLayer M9]
set vss_net [$block findNet VSS]
set vss_wire [lindex [$vss_net getSWires] 0]
set bridges 0
foreach swire [$vss_net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box yMin] > [to_dbu $core_top]} {
      odb::dbSBox_create $vss_wire $m9 [$box xMin] [to_dbu [expr {$core_top - 1.0}]] [$box xMax] [$box yMin] STRIPE
      incr bridges
    }
  }
}
puts "floorplan: $bridges VSS straps bridge the PHY keep-out"

# every VDDQ and VSS strap over the PHY is a pin, for the bumps there
foreach net_name {VDDQ VSS} {
  set net [$block findNet $net_name]
  set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box yMin] > [to_dbu $core_top]} {
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# check the PHY supply, which the common checks leave out
if {![check_power_grid -net VDDQ]} {
  stop_flow "power grid of VDDQ is broken"
}
