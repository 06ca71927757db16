# Top-level routing
source flow/platform.tcl
source flow/top/report.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
source flow/top/backend.tcl

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $out_dir/5_cts.odb
} else {
  read_db $out_dir/6_1_grt.odb
}
source flow/top/corners.tcl
set_global_routing_layer_adjustment M2-M7 $route_layer_adjustment
set_routing_layers -signal M2-M7 -clock $clock_route_layers

# Read the constraints with the tree built
# The mean clock arrival that the port budgets count from is measured on
# estimated wires, so they are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/pmu_func.sdc

if {$step eq "global"} {
  # Route globally
  # The run stops on overflow, and its congestion report shows where.
  pin_access
  global_route -congestion_iterations 100 \
    -congestion_report_file $out_dir/reports/6_1_congestion.rpt -verbose
  estimate_parasitics -global_routing

  # Balance the SRAM branches on the global routes
  # The trunk reaches the histogram banks' branch around their macros,
  # which the placement's estimate does not see: routed, that branch read
  # 54 ps more wire delay on the trunk. An SRAM branch that ends later
  # than every register branch loses delay cells until it is within
  # balance_margin of the latest.
  source flow/top/clock_procs.tcl
  set block [ord::get_db_block]
  set register_nets [list [$block findNet prof_clk_ungated]]
  set bank_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match *_banks [$inst getName]]} {
      lappend bank_gates $inst
    } else {
      lappend register_nets [[$inst findITerm GCLK] getNet]
    }
  }
  set target 0.0
  foreach net $register_nets {
    set target [expr {max($target, [lindex [branch_latency $net] 0])}]
  }
  set report [open $out_dir/reports/6_1_grt_clock_branches.txt w]
  puts $report [format "latest register branch mean %.1f ps" $target]
  set before {}
  global_route -start_incremental
  foreach gate $bank_gates {
    set net [[$gate findITerm GCLK] getNet]
    set mean [lindex [branch_latency $net] 0]
    dict set before [$gate getName] $mean
    set excess [expr {$mean - $target}]

    # Measure the delay cells ahead of the branch's end buffer
    set end [[[$gate findITerm CLK] getNet] getFirstOutput]
    set driver [[[[$end getInst] findITerm A] getNet] getFirstOutput]
    set cells {}
    while {$driver ne "NULL" && [regexp {_delay\d+$} [[$driver getInst] getName]]} {
      set cell [$driver getInst]
      lappend cells [list $cell [expr {[pin_arrival [$cell findITerm Y]] - [pin_arrival [$cell findITerm A]]}]]
      set driver [[[$cell findITerm A] getNet] getFirstOutput]
    }

    # Take out the longest cells that fit in the excess
    foreach entry [lsort -real -decreasing -index 1 $cells] {
      lassign $entry cell delay
      if {$delay > $excess + $balance_margin} {
        continue
      }
      set input [[$cell findITerm A] getNet]
      set output [[$cell findITerm Y] getNet]
      set loads [input_pins $output]
      foreach load $loads {
        $load disconnect
      }
      puts $report [format "%s %.1f ps late, %s (%.1f ps) taken out" [$gate getName] $excess [$cell getName] $delay]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      foreach load $loads {
        $load connect $input
      }
      set excess [expr {$excess - $delay}]
    }
  }
  global_route -end_incremental

  # Estimate every net again
  # The edits above are made outside the resizer, whose repairs then stop
  # with EST-0104 until all parasitics are estimated afresh.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  foreach gate $bank_gates {
    lassign [branch_latency [[$gate findITerm GCLK] getNet]] mean earliest latest
    puts $report [format "%-40s mean %6.1f ps before, %6.1f after, min %6.1f max %6.1f" \
      [$gate getName] [dict get $before [$gate getName]] $mean $earliest $latest]
  }
  close $report
  puts [string trim [exec cat $out_dir/reports/6_1_grt_clock_branches.txt]]
  report_top_stage $out_dir/reports/6_1_grt_before

  # Repair on the routed wires
  repair_design
  repair_timing -setup -repair_tns 100
  repair_hold -hold_margin $hold_margin -allow_setup_violations

  # Legalize and route what moved
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/reports/6_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_top_stage $out_dir/reports/6_1_grt

  write_guides $out_dir/6_1_grt.guide
  write_db $out_dir/6_1_grt.odb
} else {
  # Route in detail
  detailed_route \
    -output_drc $out_dir/reports/6_2_route_drc.rpt \
    -output_maze $out_dir/logs/6_2_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 10 "nets are left unrouted"
  }
  write_db $out_dir/6_2_route.odb
}
