# Abstract views of a hardened block

source flow/lib/common.tcl

# the level's own view settings, read by this stage alone
if {[file exists flow/$design/views_setup.tcl]} {
  source flow/$design/views_setup.tcl
}

# one corner per session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
set timing_view 1
read_physical
read_timing $corner
puts "views: $corner session with [join [lsort [lmap library [get_libs *] {get_name $library}]] {, }]"
read_db $build_dir/$::env(VIEW_SOURCE).odb
set_wire_parasitics

# The views go to VIEW_DIR where given (the tree-stage views that let the top
# start early), else to the block's views folder.
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir

# Write the LEF once, in the SS session and before extraction, because an
# abstract written after extraction misses the routed wires' patch rectangles.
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
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$block getDieArea] dx]
  set height [[$block getDieArea] dy]
  set band_depth [expr {round($edge_band_depth * $dbu)}]
  set bands [list 0 $band_depth [expr {$height - $band_depth}] $height]

  # find the signal pins' boxes by layer
  array set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lappend pin_boxes($layer) [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin_layers [lsort [array names pin_boxes]]

  # collect the shapes on those layers that reach into the bands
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
  set bin_size [expr {2 * $dbu}]
  array set shapes {}
  array set shape_bins {}
  set layer ""
  foreach line [split [string range $shapes_text $obstruction end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {![info exists pin_boxes($layer)] || ![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} continue
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $box x0 y0 x1 y1
    if {$y0 >= $band_depth && $y1 <= $height - $band_depth} continue
    lappend shapes($layer) $box
    set index [expr {[llength $shapes($layer)] - 1}]
    for {set bin [expr {$x0 / $bin_size}]} {$bin <= $x1 / $bin_size} {incr bin} {
      lappend shape_bins($layer,$bin) $index
    }
  }

  # Give each pin its own wire stub within the band as more port shapes: what
  # touches the pin, directly or through shapes already given to it, and the
  # shapes of its net on its track. The abstract merges touching metal, so
  # what touches a pin is its own net. Left out, a stub is metal that neither
  # port nor obstruction covers, and the top's LVS finds the slice cell unlike
  # its LEF (run top_09). Kept as an obstruction, it puts the top's wire end at
  # the pin into its end-of-line keep-out (top-07: 458 Lef58EolKeepOut markers).
  array set owner {}
  array set port_rects {}
  set stub_shapes 0
  set track_shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach layer $pin_layers {
    if {![info exists shapes($layer)]} continue
    foreach pin $pin_boxes($layer) {
      lassign $pin name pin_x0 pin_y0 pin_x1 pin_y1
      if {$pin_y0 >= $band_depth && $pin_y1 <= $height - $band_depth} continue

      # grow the port from the pin through touching shapes
      set queue [list [list $pin_x0 $pin_y0 $pin_x1 $pin_y1]]
      set taken {}
      while {[llength $queue]} {
        set queue [lassign $queue box]
        lassign $box bx0 by0 bx1 by1
        for {set bin [expr {$bx0 / $bin_size}]} {$bin <= $bx1 / $bin_size} {incr bin} {
          if {![info exists shape_bins($layer,$bin)]} continue
          foreach index $shape_bins($layer,$bin) {
            if {[info exists owner($layer,$index)]} continue
            lassign [lindex $shapes($layer) $index] x0 y0 x1 y1
            if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
              set owner($layer,$index) $name
              lappend taken $index
              lappend queue [list $x0 $y0 $x1 $y1]
            }
          }
        }
      }

      # add the shapes of the pin's net that lie apart on its track
      set on_track {}
      for {set bin [expr {$pin_x0 / $bin_size}]} {$bin <= $pin_x1 / $bin_size} {incr bin} {
        if {![info exists shape_bins($layer,$bin)]} continue
        foreach index $shape_bins($layer,$bin) {
          lassign [lindex $shapes($layer) $index] x0 y0 x1 y1
          if {![info exists owner($layer,$index)] && $x0 >= $pin_x0 && $x1 <= $pin_x1 && $index ni $on_track} {
            lappend on_track $index
          }
        }
      }
      set net [[$block findBTerm $name] getNet]
      if {[llength $on_track] && $net ne "NULL" && [$net getWire] ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
            foreach index $on_track {
              lassign [lindex $shapes($layer) $index] x0 y0 x1 y1
              if {![info exists owner($layer,$index)] && $x0 < [$shape xMax] && $x1 > [$shape xMin] && $y0 < [$shape yMax] && $y1 > [$shape yMin]} {
                set owner($layer,$index) $name
                lappend taken $index
                incr track_shapes
              }
            }
          }
        }
        $iterator -delete
      }

      # clip the port shapes to the bands
      foreach index $taken {
        lassign [lindex $shapes($layer) $index] x0 y0 x1 y1
        foreach {low high} $bands {
          if {$y1 > $low && $y0 < $high} {
            lappend port_rects($name,$layer) [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 / double($dbu)}] [expr {max($y0, $low) / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {min($y1, $high) / double($dbu)}]]
            incr stub_shapes
          }
        }
      }
    }
  }
  $path -delete
  $path_shape -delete
  puts "views: $stub_shapes shapes of the pins' own wires added to their ports within the band, $track_shapes of them apart on the pins' tracks"

  # keep the other shapes as obstructions, clipped to the bands
  foreach layer $pin_layers {
    set band_rects($layer) {}
    if {![info exists shapes($layer)]} continue
    set index 0
    foreach box $shapes($layer) {
      lassign $box x0 y0 x1 y1
      if {![info exists owner($layer,$index)]} {
        foreach {low high} $bands {
          if {$y1 > $low && $y0 < $high} {
            lappend band_rects($layer) [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 / double($dbu)}] [expr {max($y0, $low) / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {min($y1, $high) / double($dbu)}]]
          }
        }
      }
      incr index
    }
  }

  # add the stubs to the ports
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set lines {}
  set name ""
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^  PIN (\S+)$} $line -> name]} continue
    if {[regexp {^  END (\S+)$} $line -> end_name] && $end_name eq $name} {
      set name ""
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
    if {$name ne "" && [regexp {^\s+RECT } $line] && [info exists port_rects($name,$layer)]} {
      lappend lines {*}$port_rects($name,$layer)
      unset port_rects($name,$layer)
    }
  }
  if {[array size port_rects]} {
    error "views: no port in $lef for [lindex [array names port_rects] 0]"
  }
  set text [join $lines "\n"]

  # swap each pin layer's full obstruction for its inner part and the band shapes
  set width_um [expr {$width / double($dbu)}]
  set height_um [expr {$height / double($dbu)}]
  foreach layer $pin_layers {
    set full [format "    LAYER %s ;\n     RECT  0 0 %g %g ;\n" $layer $width_um $height_um]
    if {[string first $full $text] < 0} {
      error "views: no full-area $layer obstruction in $lef"
    }
    set inner [format "     RECT  0 %.3f %g %.3f ;" $edge_band_depth $width_um [expr {($height - $band_depth) / double($dbu)}]]
    set text [string map [list $full "    LAYER $layer ;\n[join [concat [list $inner] $band_rects($layer)] \n]\n"] $text]
    puts "views: $layer obstruction replaced by [llength $band_rects($layer)] shapes within $edge_band_depth um of the north and south edges"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  }
}

# Once the tree is built, the budgets count from its mean arrival, and a routed source is timed on its extracted wires.
set stage [scan $::env(VIEW_SOURCE) %d]
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc constraints/$design.func.sdc
if {$stage >= 5} {
  read_routed_parasitics $build_dir/views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# The view is written for the clock edge that the top delivers at the block's
# clock pin. With an ideal edge there, the block's first clock buffer is faster
# than in the strip (top-15 at FF: 72.7 ps of slew at u_slice7/clk made it
# 8.9 ps slower), and the view's hold arcs read that much too low.
set clock_ports [lsort -unique [lmap pin [get_property [all_clocks] sources] {get_full_name $pin}]]
if {[info exists view_clock_transition]} {
  if {![dict exists $view_clock_transition $corner]} {
    error "views: view_clock_transition has no value for corner $corner"
  }
  set_input_transition [dict get $view_clock_transition $corner] [get_ports $clock_ports]
  puts "views: clock ports $clock_ports at [dict get $view_clock_transition $corner] ps of transition"
}

# write the Liberty for this corner
set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "wrote $lib_file from $::env(VIEW_SOURCE)"

# OpenSTA makes the model with the SDC's derating factors set aside, so its
# setup and hold arcs hold nominal delays: a hold arc's internal clock latency
# lacks the late derate that the same path carries when the levels are timed
# together (top-15 at FF: 16.8 ps between the top's +14.5 ps on the view and
# flat timing's -2.3 ps at u_slice7/rxb_in_flit[253], of which about 9 ps are
# the derate and 8.9 ps the clock slew above). The top derates the view's
# delay arcs itself, but no check arc. Each check arc therefore takes the
# derated margin of its input: with every data input launched at the ideal
# clock edge, no output constrained and no clock uncertainty, the worst hold
# slack of an input is minus its hold margin, and its worst setup slack is the
# period less its setup margin, as the model computes them, with the derates
# in place. The derates move a margin by 5% of a path's delays, well under a
# quarter period; a setup margin that moves more belongs to an input under a
# timing exception (slice_index, bound by set_max_delay), whose capture edge
# that subtraction does not know, and keeps the model's value, listed in the log.
if {[info exists view_derated_checks] && $view_derated_checks} {
  set clock [lindex [all_clocks] 0]
  if {[llength [all_clocks]] != 1} {
    error "views: derated checks expect one clock, found [llength [all_clocks]]"
  }
  set period [get_property $clock period]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  set_input_delay -clock $clock 0 $data_inputs
  set_clock_uncertainty 0 $clock

  array set derated {}
  foreach object $data_inputs {
    set port [get_full_name $object]
    foreach edge {rise fall} {
      set hold_slack [get_property $object slack_min_$edge]
      set setup_slack [get_property $object slack_max_$edge]
      if {abs($hold_slack) < 1e29} {
        set derated($port,hold,$edge) [expr {-$hold_slack}]
      }
      if {abs($setup_slack) < 1e29} {
        set derated($port,setup,$edge) [expr {$period - $setup_slack}]
      }
    }
  }

  # replace the model's check values by the derated margins
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set patched 0
  set kept 0
  set largest 0.0
  set sum 0.0
  set pin ""
  set check ""
  set edge ""
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type : } $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
      if {![info exists derated($pin,$check,$edge)]} {
        error "views: $pin has a $check arc ($edge) in the model but no derated margin"
      }
      set margin $derated($pin,$check,$edge)
      set change [expr {$margin - $value}]
      if {$check eq "setup" && abs($change) > $period / 4.0} {
        puts [format "views: %s setup (%s) keeps the model's %.1f ps, the derated subtraction gives %.1f ps" $pin $edge $value $margin]
        lappend out $line
        set edge ""
        incr kept
        continue
      }
      set sum [expr {$sum + $change}]
      if {abs($change) > abs($largest)} {
        set largest $change
      }
      set line [format "%s%.5f%s" $head $margin $tail]
      set edge ""
      incr patched
    }
    lappend out $line
  }
  if {!$patched} {
    error "views: no setup or hold arc found in $lib_file"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts [format "views: %d setup and hold values replaced by derated margins, mean change %+.1f ps, largest %+.1f ps; %d setup values kept" $patched [expr {$sum / $patched}] $largest $kept]
}
