# Extraction of a routed stage

source flow/lib/common.tcl
source flow/lib/checks.tcl

# Extract in a session of its own, which saves no database, because extraction
# drops the router's patches from the one that it reads.
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage_corners $build_dir/$stage.odb
read_routed_parasitics $build_dir/$stage.spef $timing_corners
report_corner_timing ${stage}_extracted
