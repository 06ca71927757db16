# Top-level timing ECO on the routed layout, one mode
source flow/platform.tcl
source flow/top/report.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
source flow/top/backend.tcl

set prefix $out_dir/$::env(ECO_OUTPUT)
set repairs $::env(ECO_REPAIRS)
read_db $out_dir/$::env(ECO_INPUT).odb
source flow/top/corners.tcl
set_routing_layers -signal M2-M7 -clock $clock_route_layers

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the database in memory, so a
# session that extracts never writes the layout.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${prefix}_before.spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner ${prefix}_before.spef
}
set ::clock_tree_built 1
read_sdc constraints/pmu_$::env(ECO_MODE).sdc
free_gate_test_enable $::env(ECO_MODE)
widen_quadrant_hold $::env(ECO_MODE) $quadrant_hold_margin
widen_slice_output_hold
set report_prefix $out_dir/reports/$::env(ECO_OUTPUT)
report_top_stage ${report_prefix}_before

# Measure the SRAM branches against the latest register branch
# The detailed router can take a clock net along the band's top edge
# around the histogram macros: one run gave the banks' gated net 58 um of
# wire where another gave 27, and their clock came 8 ps later than global
# routing had shown. In the mode func, an SRAM branch later than the
# latest register branch by more than balance_margin is trimmed below.
source flow/top/clock_procs.tcl
set block [ord::get_db_block]
set bank_gates {}
set target 0.0
if {$::env(ECO_MODE) eq "func"} {
  set register_nets [list [$block findNet prof_clk_ungated]]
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
  foreach net $register_nets {
    set target [expr {max($target, [lindex [branch_latency $net] 0])}]
  }
}
set late 0
foreach gate $bank_gates {
  if {[lindex [branch_latency [[$gate findITerm GCLK] getNet]] 0] > $target + $balance_margin} {
    set late 1
  }
}

# Hold margin of the round
# The mode shift is repaired to 2 ps, the release's hold aim, and not to
# the placed repair's margin: at 10 ps its round put a 69 ps delay cell on
# trace_ready's input, whose shift hold was +6.4 ps at FF, and the func
# paths from that input into the trace reader's skid registers then missed
# setup at SS by 65.8 ps.
set round_hold_margin [expr {$::env(ECO_MODE) eq "shift" ? 2.0 : $hold_margin}]

# Keep a layout that already meets timing with the hold margin
# Routing takes a few ps of hold from the placed repair's margin: the mode
# shift came out of routing at +0.6 ps and was left there.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
if {($setup >= 0 || "setup" ni $repairs) && $hold >= $round_hold_margin && ($slews == 0 || "slew" ni $repairs) && !$late} {
  puts [format "eco: setup %.1f ps, hold %.1f ps and %d slew misses need no %s repair" $setup $hold $slews $repairs]
  file copy -force $out_dir/$::env(ECO_INPUT).odb $prefix.odb
  exit
}
puts [format "eco: setup %.1f ps, hold %.1f ps, repairing %s" $setup $hold $repairs]

# Note each cell's master before the repair
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
# repair_design is left out, because the buffers that it adds for fanout
# are timed here on estimated wires and came out 50 ps slower once routed.
global_route -start_incremental

# Trim the late SRAM branches
# Each round takes out the delay cell, or swaps it for the next shorter
# step, whose measured saving is the largest that fits in the excess.
set rewired {}
if {[llength $bank_gates]} {
  set steps [lmap {delay cell} $delay_steps {set cell}]
  set report [open ${report_prefix}_clock_branches.txt w]
  puts $report [format "latest register branch mean %.1f ps" $target]
  foreach gate $bank_gates {
    set net [[$gate findITerm GCLK] getNet]
    set before [lindex [branch_latency $net] 0]
    for {set round 0} {$round < $balance_rounds} {incr round} {
      set mean [lindex [branch_latency $net] 0]
      set excess [expr {$mean - $target}]
      if {$excess <= $balance_margin} {
        break
      }
      set best ""
      set best_saving 0.0
      set end [[[$gate findITerm CLK] getNet] getFirstOutput]
      set driver [[[[$end getInst] findITerm A] getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {_delay\d+$} [[$driver getInst] getName]]} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set saving [expr {[pin_arrival [$cell findITerm Y]] - [pin_arrival [$cell findITerm A]]}]
        if {$saving <= $excess + $balance_margin && $saving > $best_saving} {
          set best [list $cell remove]
          set best_saving $saving
        }
        set index [lsearch -exact $steps $master]
        if {$index > 0} {
          set shorter [lindex $steps [expr {$index - 1}]]
          $cell swapMaster [[ord::get_db] findMaster $shorter]
          set saving [expr {$mean - [lindex [branch_latency $net] 0]}]
          $cell swapMaster [[ord::get_db] findMaster $master]
          if {$saving <= $excess + $balance_margin && $saving > $best_saving} {
            set best [list $cell $shorter]
            set best_saving $saving
          }
        }
        set driver [[[$cell findITerm A] getNet] getFirstOutput]
      }
      if {$best eq ""} {
        break
      }
      lassign $best cell action
      puts $report [format "%s %.1f ps late, %s (%s) %s, %.1f ps" [$gate getName] $excess [$cell getName] \
        [[$cell getMaster] getName] [expr {$action eq "remove" ? "taken out" : "swapped for $action"}] $best_saving]
      if {$action eq "remove"} {
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        set loads [input_pins $output]
        foreach load $loads {
          $load disconnect
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        foreach load $loads {
          $load connect $input
        }
        lappend rewired $input
      } else {
        $cell swapMaster [[ord::get_db] findMaster $action]
      }
    }
    puts $report [format "%-40s mean %6.1f ps before, %6.1f after" [$gate getName] $before [lindex [branch_latency $net] 0]]
  }
  close $report
  puts [string trim [exec cat ${report_prefix}_clock_branches.txt]]
}

if {"slew" in $repairs} {
  # Free the test controls while slews are repaired
  # Case analysis hides the loads of scan_en and test_mode from
  # repair_design, and their routed wires broke the slew limit.
  unset_case_analysis [get_ports {test_mode scan_en}]
  # Aim 20% below the limit, since the configuration bus to the slices
  # left at 344 ps against 320 after the first routed repair.
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {"setup" in $repairs} {
  repair_timing -setup -repair_tns 100
}
repair_hold -hold_margin $round_hold_margin

# Place only new and resized cells
# Unchanged cells are locked, so that their wires stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $changed] cells added or resized"

# Reroute every net of a changed cell, and each net that a trimmed
# branch joined
set nets {}
foreach net $rewired {
  dict set nets [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: rerouting [dict size $nets] nets"
# The global router sees the routed wires as full tracks and can report
# congestion for a handful of new nets, which the detailed router then
# resolves; its own violations decide.
global_route -end_incremental -allow_congestion -congestion_report_file ${report_prefix}_congestion.rpt

# Route in detail
# The router can stop with DRT-1231 on a pin next to a new cell, on a net
# that was not touched. The wires of that net are then taken off as well
# and the routing runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc ${report_prefix}_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    utl::error FLW 12 "detailed routing failed: $message"
  }
  set net [[$block findITerm $pin] getNet]
  puts "eco: rerouting [$net getName] after DRT-1231 on $pin"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open ${report_prefix}_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  utl::error FLW 13 "$violations routing violations after the ECO, see ${report_prefix}_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 11 "nets are left unrouted after the ECO"
}
write_db $prefix.odb
