# Flat timing across the levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set estimated [expr {$::env(FLAT_ESTIMATED) ne "0"}]
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
set report $out_dir/${mode}_$corner.rpt
file mkdir $out_dir
puts "flat timing, mode $mode at $corner"

# read the cells before the SRAMs and blocks, so that the SDC keeps the cells' ps and fF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty views/phy/comoe_phy_[string tolower $corner].lib

# link the top with the slice's own netlist under every slice instance
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design comoe_d2d
set slices [get_cells -filter "ref_name == comoe_slice" *]
puts "linked [llength $slices] slices: [lsort [lmap slice $slices {get_name $slice}]]"
if {[llength $slices] != 8} {
  puts "ERROR: expected 8 slice instances"
  exit 1
}

# read each level's parasitics, the slice's once for every instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_name $slice] $::env(FLAT_SLICE_SPEF)
}

# constrain the mode
read_sdc constraints/comoe_d2d.$mode.sdc

# OpenSTA passes no rising edge through an integrated clock gate whose test
# enable is held at 1. Mode shift holds test_mode at 1, and test_mode drives
# the SE pin of every clock gate of both levels, so every register behind a
# gate had no clock here and went untimed: the port budgets' register has no
# clock arrival in this mode (top-16), and shift FF hold read +9.9 ps where it
# reads +1.4 ps with the gates' clocks passing. In the chip such a gate passes
# every edge in this mode. Here its SE pin is held at 0 instead, so that its
# clock passes as in mode func; the gate's enable then gets a clock-gating
# check that the chip's shift mode does not need, on the safe side. The pin's
# value differs from the 1 that test_mode propagates, which OpenSTA notes
# once a pin (STA-1521); the count is printed instead.
if {$mode eq "shift"} {
  set gate_tests [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == input && name == SE"]
  if {![llength $gate_tests]} {
    puts "ERROR: no clock gate's SE pin found in mode shift"
    exit 1
  }
  suppress_msg 1521
  set_case_analysis 0 $gate_tests
  puts "[llength $gate_tests] clock gates' SE pins held at 0, so that their clocks pass"
}

# write the constraints as read
set effective $out_dir/${mode}_$corner.sdc
write_sdc -no_timestamp -digits 3 $effective
set channel [open $effective]
set constraints [read $channel]
close $channel

# The SDC counts the port budgets from the register at the mean clock arrival
# among the registers that the session sees, which here are mostly the
# slices', so the budgets would count from another register than at the top's
# sign-off. Where the top's func SDC as resolved on its own database is given,
# count every port delay from its register instead, in both modes as sign-off
# does.
if {[info exists ::env(FLAT_REFERENCE_SDC)] && $::env(FLAT_REFERENCE_SDC) ne ""} {
  set channel [open $::env(FLAT_REFERENCE_SDC)]
  set found [regexp {reference_pin \[get_pins \{([^\}]*)\}} [read $channel] -> reference]
  close $channel
  if {!$found} {
    puts "ERROR: no reference pin in $::env(FLAT_REFERENCE_SDC)"
    exit 1
  }
  set port_delays [regexp -all -inline -line {^set_(?:input|output)_delay .*$} $constraints]
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  foreach line $port_delays {
    eval [regsub {reference_pin \[get_pins \{[^\}]*\}\]} $line "reference_pin \[get_pins {$reference}\]"]
  }
  puts "[llength $port_delays] port delays counted from $reference"

  # Stop where that register has no clock here, because every port path would go untimed.
  set arrival [get_property [get_pins $reference] arrival_min_rise]
  if {!($arrival < 1e30)} {
    puts "ERROR: $reference has no clock arrival in mode $mode, so the port paths would not be timed"
    exit 1
  }
  write_sdc -no_timestamp -digits 3 $effective
  set channel [open $effective]
  set constraints [read $channel]
  close $channel
}
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}} $constraints]]

# The top's SDC has no SRAM. The SRAMs have only a typical view, so they take
# twice the cells' derate, as in the slice's own SDC.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# note how the figures were made
set channel [open $report w]
if {$estimated} {
  puts $channel "ESTIMATE: placed netlists with parasitics estimated from placement, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
} else {
  puts $channel "Extracted parasitics of both levels, clocks propagated"
}
puts $channel "top: $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"
puts $channel "slice: $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF)"
puts $channel "constraints: $effective"
foreach reference $references {
  regexp {\{(.*)\}} $reference -> name
  set pin [get_pins $name]
  set line [format "port budgets from %s: late %.1f ps, early %.1f ps" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts $channel $line
  puts $line
}
close $channel

# count the drivers that the parasitics leave out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver without a load has no wire, so neither SPEF has its net: the clock
# tree's dummy loads, unused SRAM outputs and unused inputs. Leave these out.
set unannotated {}
set unloaded 0
set partial 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set partial 1
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set loads 0
    set pins [[sta::find_pin $name] connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
    if {$partial || $loads} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
}
set channel [open $report a]
puts $channel "[llength $unannotated] drivers without parasitics, $unloaded more without a load"
foreach name $unannotated {
  puts $channel " $name"
}
close $channel
puts "[llength $unannotated] drivers without parasitics, $unloaded more without a load"
set unannotated [llength $unannotated]

# report setup at the slow corner and hold at every corner
set summary [format "flat %s %s:" $mode $corner]
if {$corner eq "SS"} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
  append summary [format " setup WNS %.1f ps TNS %.1f ps," [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $report

# report the worst paths across a slice's edge, which neither level's sign-off sees whole
set edges [get_pins -of_objects $slices]
set channel [open $report a]
puts $channel "\nWorst paths across a slice's edge"
close $channel
if {$corner eq "SS"} {
  report_checks -path_delay max -through $edges -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
  set crossing [lindex [find_timing_paths -path_delay max -through $edges] 0]
  append summary [format " across slice edges %.1f ps," [get_property $crossing slack]]
}
report_checks -path_delay min -through $edges -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
append summary [format " hold WNS %.1f ps TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Judge the slack, and fail a run on extracted parasitics that leave a driver
# out, because its figures would not be complete.
set missed [expr {[sta::worst_slack -min] < 0 || ($corner eq "SS" && [sta::worst_slack -max] < 0)}]
append summary [expr {$missed ? ", MISSED" : ", met"}]
append summary ", $unannotated drivers without parasitics"
if {$estimated} {
  append summary " (estimate: placed, parasitics estimated from placement)"
} elseif {$unannotated} {
  append summary ", MISSED: parasitics incomplete"
}

# write the summary line
set channel [open $out_dir/${mode}_$corner.summary w]
puts $channel $summary
close $channel
puts $summary
puts "report in $report"
