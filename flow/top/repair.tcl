# Top-level timing repair after the clock tree
source flow/platform.tcl
source flow/util.tcl
source flow/top/report.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
source flow/top/backend.tcl

read_db $out_dir/$::env(REPAIR_INPUT)

source flow/top/corners.tcl
estimate_parasitics -placement

# Read one mode with the tree built
# Every port budget now counts from the mean arrival at the registers.
# The modes are repaired one after the other, because the budgets'
# reference pins can serve only one mode in a session.
set mode $::env(REPAIR_MODE)
set ::clock_tree_built 1
read_sdc constraints/pmu_$mode.sdc
free_gate_test_enable $mode
widen_quadrant_hold $mode $quadrant_hold_margin
widen_slice_output_hold
set name $::env(REPAIR_NAME)
report_top_stage $out_dir/reports/${name}_before

# Repair electrical limits, setup, then hold at both corners
# The hold margin covers the few ps that a flat run reads worse than the
# top alone.
if {$mode eq "func"} {
  # Give each tied pin a tie cell of its own
  # Synthesis leaves one tie cell of each kind for the whole die, and
  # repair_design leaves constant nets alone.
  repair_tie_fanout -separation 2 $tie_high_cell/H
  repair_tie_fanout -separation 2 $tie_low_cell/L
  detailed_placement
  estimate_parasitics -placement

  # Buffer the test controls too
  # Both are constant under the mode's case analysis, which hides their
  # thousands of loads from repair_design.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -repair_tns 100
}
# The quadrant inputs alone take about five delay cells each, more than
# the default share of new buffers allows.
repair_hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 50
repair_timing -setup -repair_tns 100
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
report_top_stage $out_dir/reports/$name

write_db $out_dir/$::env(REPAIR_OUTPUT)
