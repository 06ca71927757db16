# Routing

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage_report.tcl
source $::env(LEVEL_TCL)
source $::env(BACKEND_TCL)
set_thread_count 4

set out_dir $::env(OUTPUT_DIR)
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $out_dir/5_cts.odb
} else {
  read_db $out_dir/6_1_grt.odb
}

# Load both corners
# The kit's fast RVT library lacks a few arcs of the slow one (STA-1111).
suppress_message STA 1111
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [kit_libs FF] {
  read_liberty -corner fast $lib
}

# Set the wire models and layers
source $set_rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
set_dont_use [concat $dont_use_cells $dont_map_cells]

# Read the constraints with the tree built
# The mean clock arrival that the port budgets count from is measured on
# estimated wires, so they are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

if {$step eq "global"} {
  # Route globally
  # The run stops on overflow. Its congestion report shows where.
  pin_access
  global_route -congestion_iterations 100 \
    -congestion_report_file $out_dir/6_1_congestion.rpt \
    -verbose
  estimate_parasitics -global_routing
  report_stage $out_dir/6_1_grt_before

  # Repair on the routed wires, in rounds
  # Legalizing the repaired cells and routing them again cost the south
  # outline about 70 ps of setup after a repair that ended at +56 ps, so
  # each round repairs to a margin, and another round follows while setup
  # at the slow corner is still missed after the incremental route.
  for {set round 0} {$round < $repair_rounds} {incr round} {
    global_route -start_incremental
    if {$round == 0} {
      repair_design
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $out_dir/6_1_congestion_repair.rpt
    estimate_parasitics -global_routing
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "route: repair round %d leaves setup %.1f ps at the slow corner" $round $wns]
    if {$wns >= 0} {
      break
    }
  }
  report_stage $out_dir/6_1_grt

  write_guides $out_dir/6_1_grt.guide
  write_db $out_dir/6_1_grt.odb
} else {
  # Route in detail
  detailed_route \
    -output_drc $out_dir/6_2_route_drc.rpt \
    -output_maze $out_dir/6_2_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 10 "nets are left unrouted"
  }
  tee -file $out_dir/6_2_route_area.rpt -quiet {report_design_area}
  write_db $out_dir/6_2_route.odb
}
