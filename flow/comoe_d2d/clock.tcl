# Top clock tree

source flow/$design/clock_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M4 across and M7 along the strip, because the trunk
# runs on M7 over the slices and sets the arrival of every group.
set_wire_rc -clock -layers $signal_wire_layers

# sort the sinks into groups: each block, and each end's registers and clock gates
set clock_net [[$block findBTerm $clock_port] getNet]
set phy_end_floor [expr {$core_top - $phy_end_height}]
set groups {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend groups [$inst getName] $iterm
    continue
  }
  set height [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  if {$height < $inner_end_height} {
    set region inner_end
  } elseif {$height >= $phy_end_floor} {
    set region phy_end
  } else {
    stop_flow "clock sink [$inst getName] lies at y $height um, outside both ends"
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    append region _gated
  }
  dict lappend groups $region $iterm
}
puts "clock tree: [dict size $groups] groups, [join [lmap {group sinks} $groups {string cat $group " " [llength $sinks]}] {, }]"

# trunk nodes: at the clock pin, at the centre of every channel and at the foot of the PHY end
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set slice_pitch [expr {$slice_height + $channel_height}]
set node_heights [list [expr {$core_margin + 2.0}]]
for {set index 1} {$index < $slice_count} {incr index} {
  lappend node_heights [expr {$inner_end_height + $index * $slice_pitch - $channel_height / 2}]
}
lappend node_heights [expr {$phy_end_floor + 2.0}]

# chain the trunk buffers from the clock pin to the PHY end
set database [ord::get_db]
set node_nets {}
set upstream $clock_net
foreach height $node_heights {
  set index [llength $node_nets]
  set buffer [odb::dbInst_create $block [$database findMaster $clock_trunk_buffer] clock_trunk_$index]
  $buffer setLocation $trunk_x [expr {round($height * $dbu)}]
  $buffer setPlacementStatus PLACED
  # Nets take names of their own: a net named like an instance makes SPEF's
  # internal nodes (net:index) read as that instance's pins (STA-1652, top-06).
  set net [odb::dbNet_create $block clock_trunk_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $upstream
  lappend node_nets $net
  set upstream $net
}

# Hang each group on a tap from the highest node at or below it. The groups of
# each end, the PHY among them, share a hub, so that the delay that they all
# need is one common chain and the clock paths between them part only at the hub.
set tree_nets {}
set hubs {}
set members {}
set group_hub {}
dict for {group sinks} $groups {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set node 0
  foreach height $node_heights {
    if {$height * $dbu <= $y} {
      set node [lsearch -exact $node_heights $height]
    }
  }
  if {[llength $sinks] == 1} {
    set y [expr {min($y, round(($core_top - 1.0) * $dbu)) - round(1.0 * $dbu)}]
  }
  set upstream [lindex $node_nets $node]

  # the hub of the group's end, made at its first group
  set master [[[lindex $sinks 0] getInst] getMaster]
  if {![$master isBlock] || [$master getName] ne $slice_master} {
    set region [expr {$y < $inner_end_height * $dbu ? "inner_end" : "phy_end"}]
    if {![dict exists $hubs $region]} {
      set hub [odb::dbInst_create $block [$database findMaster $clock_tap_buffer] clock_hub_$region]
      $hub setLocation [expr {round($trunk_x)}] [expr {round([lindex $node_heights $node] * $dbu)}]
      $hub setPlacementStatus PLACED
      [$hub findITerm A] connect $upstream
      set hub_net [odb::dbNet_create $block clock_hub_net_$region]
      $hub_net setSigType CLOCK
      [$hub findITerm Y] connect $hub_net
      dict set hubs $region $hub_net
    }
    set upstream [dict get $hubs $region]
    dict lappend members clock_hub_$region $group
    dict set group_hub $group clock_hub_$region
  }

  set tap [odb::dbInst_create $block [$database findMaster $clock_tap_buffer] clock_tap_$group]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $upstream
  set net [odb::dbNet_create $block clock_$group]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  dict set members clock_tap_$group [list $group]
  puts [format "clock tree: %s on trunk node %d through %s, tap at %.1f, %.1f um" $group $node [[[$upstream getFirstOutput] getInst] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  # the ends' registers and the gated nets behind their clock gates get trees of their own
  if {[llength $sinks] > 1} {
    lappend tree_nets [$net getName]
    foreach iterm $sinks {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend tree_nets [[[[$iterm getInst] getFirstOutput] getNet] getName]
      }
    }
  }
}

# build the ends' trees
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -apply_ndr none
detailed_placement

# balance the groups
balance_clock_groups
