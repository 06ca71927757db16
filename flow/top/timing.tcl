# Top-level timing of the routed layout, one mode
source flow/platform.tcl
source flow/top/report.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
source flow/top/backend.tcl

read_db $out_dir/6_final.odb
source flow/top/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# Read the mode with the tree built
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc constraints/pmu_$mode.sdc
free_gate_test_enable $mode
report_top_stage $out_dir/reports/6_final_$mode
