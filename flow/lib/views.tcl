# Abstract views of a hardened block

source flow/lib/common.tcl

# one corner per session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
set timing_view 1
read_physical
read_timing $corner
read_db $build_dir/$::env(VIEW_SOURCE).odb
set_wire_parasitics

# Once the tree is built, the budgets count from its mean arrival, and a routed source is timed on its extracted wires.
# The views go to VIEW_DIR where given (the tree-stage views that let the top
# start early), else to the block's views folder.
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir
set stage [scan $::env(VIEW_SOURCE) %d]
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc constraints/$design.func.sdc
if {$stage >= 5} {
  read_routed_parasitics $build_dir/views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# write the LEF once and the Liberty for this corner
if {$corner eq "SS"} {
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The occupied-layer abstract covers the edge pins with one obstruction per
  # layer, so the global router finds no capacity in the pins' gcells and
  # overflows. Within the edge band along the north and south edges, where the
  # block's route stage left the pin layers free but on the pins' own tracks,
  # replace that obstruction on each pin layer by the block's own shapes, taken
  # from a shape-level abstract. The band is a little deeper than one gcell of
  # the top (0.57 um).
  # A block without an edge band (the top) keeps the plain abstract.
  if {[info exists edge_band_depth]} {
  set band_depth $edge_band_depth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]

  # find the signal pins' boxes by layer
  array set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes([[$box getTechLayer] getName]) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      }
    }
  }
  set pin_layers [lsort [array names pin_boxes]]

  # collect the shapes on those layers inside the bands, clipped to them
  set shapes_lef $view_dir/${design}_shapes.lef
  write_abstract_lef -bloat_factor 0 $shapes_lef
  set channel [open $shapes_lef]
  set shapes_text [read $channel]
  close $channel
  file delete $shapes_lef
  set obstruction [string first "\n  OBS" $shapes_text]
  if {$obstruction < 0} {
    error "views: no OBS in the shape-level abstract of $design"
  }
  foreach layer $pin_layers {
    set band_rects($layer) {}
  }
  set own_track_shapes 0
  set layer ""
  foreach line [split [string range $shapes_text $obstruction end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {![info exists band_rects($layer)] || ![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} continue
    if {$y0 >= $band_depth && $y1 <= $height - $band_depth} continue
    # Leave out every shape that touches a pin, which can only be the pin's own
    # net, because pin access finds no point on a pin that an obstruction abuts.
    # Leave out as well every shape that lies within a pin's own track. Such a
    # shape is the pin's own wire, which the shape-level abstract cuts back a
    # spacing short of the pin; kept, it puts the top's wire end at the pin
    # into its end-of-line keep-out (top-07: 458 Lef58EolKeepOut markers).
    foreach pin $pin_boxes($layer) {
      lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
      if {$x0 <= $pin_x1 && $x1 >= $pin_x0 && $y0 <= $pin_y1 && $y1 >= $pin_y0} {
        set y1 $y0
        break
      }
      if {$x0 >= $pin_x0 - 0.001 && $x1 <= $pin_x1 + 0.001} {
        incr own_track_shapes
        set y1 $y0
        break
      }
    }
    foreach {low high} [list 0 $band_depth [expr {$height - $band_depth}] $height] {
      if {$y1 > $low && $y0 < $high && $y1 > $y0} {
        lappend band_rects($layer) [format "     RECT  %s %.3f %s %.3f ;" $x0 [expr {max($y0, $low)}] $x1 [expr {min($y1, $high)}]]
      }
    }
  }

  puts "views: $own_track_shapes shapes on the pins' own tracks left out of the band"

  # swap each pin layer's full obstruction for its inner part and the band shapes
  set channel [open $lef]
  set text [read $channel]
  close $channel
  foreach layer $pin_layers {
    set full [format "    LAYER %s ;\n     RECT  0 0 %g %g ;\n" $layer $width $height]
    if {[string first $full $text] < 0} {
      error "views: no full-area $layer obstruction in $lef"
    }
    set inner [format "     RECT  0 %.3f %g %.3f ;" $band_depth $width [expr {$height - $band_depth}]]
    set text [string map [list $full "    LAYER $layer ;\n[join [concat [list $inner] $band_rects($layer)] \n]\n"] $text]
    puts "views: $layer obstruction replaced by [llength $band_rects($layer)] shapes within $band_depth um of the north and south edges"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  }
}
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "wrote $view_dir/${design}_$corner.lib from $::env(VIEW_SOURCE)"
