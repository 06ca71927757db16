# Placement, repair and routing of the functional ECO
source flow/platform.tcl
source flow/top/report.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
source flow/top/backend.tcl

set step $::env(ECO_STEP)
set input $out_dir/$::env(ECO_INPUT)
set prefix $out_dir/$::env(ECO_OUTPUT)
set report_prefix $out_dir/reports/$::env(ECO_OUTPUT)
read_db $input.odb
set block [ord::get_db_block]

# Read the start database's cell names
# Every cell that the release had keeps its place; only the patch and
# the repair's own cells may be placed.
set start_cells {}
set handle [open $out_dir/start_cells.txt]
while {[gets $handle name] >= 0} {
  dict set start_cells $name 1
}
close $handle

proc lock_start_cells {} {
  global block start_cells
  set free {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } elseif {![string match FILLER* [[$inst getMaster] getName]]} {
      lappend free $inst
    }
  }
  return $free
}

proc unlock_start_cells {} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Take the wires off every net of the given cells
proc free_nets {cells extra} {
  global block
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# Route in detail after the incremental global route
# The router can stop with DRT-1231 on a pin next to a new cell, on a net
# that was not touched. That net's wires are then taken off as well and
# the routing runs again.
proc route_in_detail {} {
  global block report_prefix
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc ${report_prefix}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      utl::error FLW 22 "detailed routing failed: $message"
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
    utl::error FLW 23 "$violations routing violations after the ECO, see ${report_prefix}_drc.rpt"
  }
  if {![design_is_routed]} {
    utl::error FLW 21 "nets are left unrouted after the ECO"
  }
}

if {$step eq "place"} {
  source flow/top/corners.tcl
  global_route -start_incremental

  # Clear the fill and place the patch in the free sites
  remove_fillers
  set patch [lock_start_cells]
  detailed_placement
  unlock_start_cells
  check_placement -verbose
  puts "eco: [llength $patch] cells placed"

  # Route the patch and every rewired net
  # The global router sees the routed wires as full tracks and can report
  # congestion for a handful of new nets, which the detailed router then
  # resolves; its own violations decide.
  set handle [open $out_dir/rewired_nets.txt]
  set rewired [split [string trim [read $handle]] "\n"]
  close $handle
  puts "eco: rerouting [free_nets $patch $rewired] nets"
  global_route -end_incremental -allow_congestion -congestion_report_file ${report_prefix}_congestion.rpt
  route_in_detail
  write_db $prefix.odb
  exit
}

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the database in memory, so a
# session that extracts never writes the layout.
if {$step eq "extract"} {
  source flow/top/corners.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${prefix}_before.spef
  exit
}

# Repair the patch's own paths in one mode
source flow/top/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner ${prefix}_before.spef
}
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc constraints/pmu_$mode.sdc
free_gate_test_enable $mode
report_top_stage ${report_prefix}_before

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup >= 0 && $hold >= 0} {
  puts [format "eco: setup %.1f ps and hold %.1f ps need no repair in the mode %s" $setup $hold $mode]
  file copy -force $input.odb $prefix.odb
  exit
}
puts [format "eco: setup %.1f ps, hold %.1f ps in the mode %s, repairing" $setup $hold $mode]

# Repair without touching a start cell
# Start cells may neither be resized nor removed, so repair can only add
# buffers. With no margin, repair reaches only the failing paths, which
# are the patch's, since the release met timing on the same extraction.
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -repair_tns 100
}
if {$hold < 0} {
  repair_hold -hold_margin 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $names [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added by repair"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Place the repair's cells and route again
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose
puts "eco: rerouting [free_nets $added {}] nets"
global_route -end_incremental -allow_congestion -congestion_report_file ${report_prefix}_congestion.rpt
route_in_detail
write_db $prefix.odb
