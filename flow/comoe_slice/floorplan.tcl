# Slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop_flow "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Move an SRAM in pin-track steps until neither halo edge lies on a row rail, because pdngen drops the rail's strap vias along a halo edge that touches it.
proc clear_of_rails {y height step} {
  global macro_halo
  set row 0.27
  for {set tries 0} {$tries < 20} {incr tries} {
    set clear 1
    foreach edge [list [expr {$y - $macro_halo}] [expr {$y + $height + $macro_halo}]] {
      set offset [expr {$edge - $row * round($edge / $row)}]
      if {abs($offset) < 0.08} {
        set clear 0
      }
    }
    if {$clear} {
      return $y
    }
    set y [expr {$y + $step}]
  }
  stop_flow "no SRAM position clear of the rails near $y"
}

# find the SRAMs by master
set rx_ram [find_macro $rx_ram_master $rx_ram_pattern]
set tx_ram [find_macro $tx_ram_master $tx_ram_pattern]
set scoreboard_ram [find_macro $scoreboard_ram_master $scoreboard_ram_pattern]

# RX and scoreboard SRAMs on the west edge, pins facing east
# Keep a strip of rows between each SRAM and the north or south edge, so that port buffers and bus registers sit under their pins.
set rx_height [expr {[[$rx_ram getMaster] getHeight] / double($dbu)}]
set rx_y [clear_of_rails [snap_down [expr {$die_height - $core_margin - $edge_strip - $rx_height}] 0.048] $rx_height -0.048]
place_macro -macro_name [$rx_ram getName] -location [list 0 $rx_y] -orientation MY
set scoreboard_height [expr {[[$scoreboard_ram getMaster] getHeight] / double($dbu)}]
set scoreboard_y [clear_of_rails [expr {ceil(($core_margin + $edge_strip) / 0.048) * 0.048}] $scoreboard_height 0.048]
place_macro -macro_name [$scoreboard_ram getName] -location [list 0 $scoreboard_y] -orientation MY

# TX SRAM on the east edge, centred, pins facing west
set tx_width [expr {[[$tx_ram getMaster] getWidth] / double($dbu)}]
set tx_height [expr {[[$tx_ram getMaster] getHeight] / double($dbu)}]
set tx_y [clear_of_rails [snap_down [expr {($die_height - $tx_height) / 2}] 0.048] $tx_height -0.048]
place_macro -macro_name [$tx_ram getName] -location [list [expr {$die_width - $tx_width}] $tx_y] -orientation R0

# keep cells out of the SRAM halos, in global placement too
set halo [expr {round($macro_halo * $dbu)}]
set die [$block getDieArea]
foreach ram [list $rx_ram $tx_ram $scoreboard_ram] {
  set box [$ram getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$die xMin])}] [expr {max([$box yMin] - $halo, [$die yMin])}] \
    [expr {min([$box xMax] + $halo, [$die xMax])}] [expr {min([$box yMax] + $halo, [$die yMax])}]
}

# Remove the rows under the edge band, which the abstract shows the top as it is, so that no cell or tap stands there.
if {[info exists edge_band_depth]} {
  set band_dbu [expr {round($edge_band_depth * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$die yMin] + $band_dbu || [$box yMax] > [$die yMax] - $band_dbu} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: $removed rows removed within $edge_band_depth um of the north and south edges"
}

# cut rows around the SRAMs and add taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and M6 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run on M4, so the M5 straps drop onto them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}
pdngen

# Drop the pins that pdngen makes where rails meet the west and east edges, because the block's supply pins are the M6 straps alone.
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# find the M5 straps, which signal pins must miss
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend strap_spans [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
      }
    }
  }
}
set strap_spans [lsort -unique $strap_spans]

# find where SRAMs come near an edge, where M3 pins would be cut off
set buried {north {} south {}}
foreach ram [list $rx_ram $tx_ram $scoreboard_ram] {
  set box [$ram getBBox]
  set low_x [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set high_x [expr {[$box xMax] / double($dbu) + $macro_halo}]
  if {[$box yMax] / double($dbu) > $die_height - $m3_pin_clearance} {
    dict lappend buried north [list $low_x $high_x]
  }
  if {[$box yMin] / double($dbu) < $m3_pin_clearance} {
    dict lappend buried south [list $low_x $high_x]
  }
}

proc inside {x spans margin} {
  foreach span $spans {
    if {$x > [lindex $span 0] - $margin && $x < [lindex $span 1] + $margin} {
      return 1
    }
  }
  return 0
}

# List pin slots between two x on both edges, M5 every second track and M3 every third.
proc pin_slots {low_x high_x} {
  global strap_spans buried
  set slots {}
  for {set x [expr {0.012 + 0.096 * ceil(($low_x - 0.012) / 0.096)}]} {$x < $high_x} {set x [expr {$x + 0.096}]} {
    if {![inside $x $strap_spans 0.1]} {
      lappend slots [list $x M5]
    }
  }
  for {set x [expr {0.009 + 0.108 * ceil(($low_x - 0.009) / 0.108)}]} {$x < $high_x} {set x [expr {$x + 0.108}]} {
    if {![inside $x [dict get $buried north] 0.5] && ![inside $x [dict get $buried south] 0.5]} {
      lappend slots [list $x M3]
    }
  }
  return [lsort -real -index 0 $slots]
}

# Pick count slots spread evenly over the list.
proc spread {slots count} {
  if {$count > [llength $slots]} {
    stop_flow "$count pins need more than the [llength $slots] slots"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]]
  }
  return $picked
}

# Each pin runs edge_pin_length into the slice on its own track, so that no other net of the slice
# comes near its end there and the top reaches it along the track from outside.
proc place_edge_pin {name edge slot} {
  global die_height edge_pin_length
  lassign $slot x layer
  if {$edge ni {north south}} {
    stop_flow "pin $name is set on the $edge edge, but the slice takes pins on the north and south edges only"
  }
  set y [expr {$edge eq "north" ? $die_height - $edge_pin_length / 2 : $edge_pin_length / 2}]
  set size [list [expr {$layer eq "M5" ? 0.024 : 0.018}] $edge_pin_length]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc edge_of {name} {
  global pin_edges
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  stop_flow "port $name has no edge in pin_edges"
}

# Pair each bus bit's input with its output, flit bits of the two buses interleaved.
proc bus_pairs {buses} {
  set flits {}
  set fields {}
  foreach bus $buses {
    foreach name [port_names ${bus}_in_*] {
      set pair [list $name [string map {_in_ _out_} $name]]
      if {[string match *_flit* $name]} {
        regexp {\[(\d+)\]} $name -> bit
        lappend flits [list $bit $pair]
      } else {
        lappend fields $pair
      }
    }
  }
  set pairs {}
  foreach entry [lsort -integer -index 0 $flits] {
    lappend pairs [lindex $entry 1]
  }
  return [concat $pairs $fields]
}

proc place_pairs {pairs slots} {
  foreach pair $pairs slot $slots {
    foreach name $pair {
      place_edge_pin $name [edge_of $name] $slot
    }
  }
}

# bus pins, RX and egress over the west half, ingress and TX over the east
set band_low [expr {($die_width - $control_band_width) / 2}]
set band_high [expr {($die_width + $control_band_width) / 2}]
set west_pairs [bus_pairs [dict get $pin_halves west]]
place_pairs $west_pairs [spread [pin_slots 0.3 $band_low] [llength $west_pairs]]
set east_pairs [bus_pairs [dict get $pin_halves east]]
place_pairs [lreverse $east_pairs] [spread [pin_slots $band_high [expr {$die_width - 0.3}]] [llength $east_pairs]]

# control pins in the middle band, scan in and out at the same x
set band_slots [pin_slots $band_low $band_high]
set scan_pairs {}
foreach name [port_names scan_in*] {
  lappend scan_pairs [list $name [string map {scan_in scan_out} $name]]
}
set scan_slots [spread $band_slots [llength $scan_pairs]]
place_pairs $scan_pairs $scan_slots

# clock pin on M5 in the middle of the south edge
set free [lmap slot $band_slots {expr {$slot in $scan_slots ? [continue] : $slot}}]
set clock_slot [lindex [lsort -real -index 1 [lmap slot [lsearch -all -inline -index 1 $free M5] {list $slot [expr {abs([lindex $slot 0] - $die_width / 2)}]}]] 0 0]
place_edge_pin clk south $clock_slot

# other control pins on the edge of the end that they talk to
foreach edge {north south} {
  set names {}
  foreach name [port_names *] {
    if {$name eq "clk" || [regexp {^(rxb|egb|igb|txb)_|^scan_(in|out)} $name]} continue
    if {[edge_of $name] eq $edge} {
      lappend names $name
    }
  }
  set slots [expr {$edge eq "south" ? [lsearch -all -inline -not -exact $free $clock_slot] : $free}]
  foreach name $names slot [spread $slots [llength $names]] {
    place_edge_pin $name $edge $slot
  }
}
