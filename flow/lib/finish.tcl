# Finish stage

source flow/lib/common.tcl
source flow/lib/checks.tcl

set ::clock_tree_built 1
load_stage_corners $build_dir/5_4_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill the rows
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

# Stop on any gap left in a row, since the well and rail checks need every row filled.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  set spans [expr {[dict exists $covered [$box yMin]] ? [dict get $covered [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $x} {
      incr gaps
      puts [format "gap in row %s from x %.3f to %.3f um" [$row getName] [expr {$x / double($dbu)}] [expr {$low / double($dbu)}]]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$box xMax]} {
    incr gaps
    puts [format "gap at the end of row %s from x %.3f um" [$row getName] [expr {$x / double($dbu)}]]
  }
}
if {$gaps} {
  stop_flow "$gaps gaps left in the rows after fill"
}
puts "every row is filled"

# save the final database, DEF and netlist
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $build_dir/6_final.v

# time the final layout on extracted parasitics
read_routed_parasitics $build_dir/6_final.spef $timing_corners
report_corner_timing 6_finish

# write the report excerpts
set summary $build_dir/reports/6_finish.summary.rpt
set slow [lindex $timing_corners 0]
report_checks -path_delay max -scenes $slow -group_path_count 10 -format end -digits 1 > $summary
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $summary
}
report_clock_skew -setup -include_internal_latency -digits 1 >> $summary
report_clock_skew -hold -include_internal_latency -digits 1 >> $summary
report_power -scene $slow >> $summary
report_cells 6_finish
source_block_step finish_report
puts "report excerpts in $summary"
