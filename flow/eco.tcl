# Timing ECO on the routed layout

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage_report.tcl
source $::env(LEVEL_TCL)
source $::env(BACKEND_TCL)
set_thread_count 4

set out_dir $::env(OUTPUT_DIR)
set prefix $out_dir/$::env(ECO_OUTPUT)
set repairs $::env(ECO_REPAIRS)
read_db $out_dir/$::env(ECO_INPUT).odb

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
set_dont_use [concat $dont_use_cells $dont_map_cells]

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the database in memory, so a
# session that extracts never writes the layout.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}_before.spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner ${prefix}_before.spef
}
set ::clock_tree_built 1

# Read the constraints with the clock gates' test port free in the mode shift
# OpenSTA passes no edge through a gate whose test enable is held at 1, so
# its registers would be untimed and left out of the mean clock arrival
# that the port budgets count from, as sign-off counts them. A run-time
# copy of the constraints leaves the port free, and it is taken out of
# timing instead.
set sdc $::env(SDC_FILE)
if {[info exists ::env(GATE_TEST_PORT)]} {
  set port $::env(GATE_TEST_PORT)
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set count [regsub -all -line "^set_case_analysis 1 \\\[get_ports $port\\\]\$" $text "" text]
  if {$count != 1} {
    utl::error FLW 21 "$sdc: expected one set_case_analysis on $port, found $count"
  }
  set sdc ${prefix}_gates_free.sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
}
read_sdc $sdc
if {[info exists ::env(GATE_TEST_PORT)]} {
  set_false_path -from [get_ports $::env(GATE_TEST_PORT)]
}
report_stage ${prefix}_before

# Hold margin of this round, in ps
# The round in the mode shift repairs to 2 ps only. Its hold cells are not
# timed against the mode func, and on the event inputs that mode's setup
# has a few ps to spare.
set round_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $hold_margin}]

# Keep a layout that already meets timing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {($setup >= 0 || "setup" ni $repairs) && $hold >= 0} {
  puts [format "eco: setup %.1f ps and hold %.1f ps need no %s repair" $setup $hold $repairs]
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
if {"setup" in $repairs} {
  repair_timing -setup -repair_tns 100
}
# Keep hold cells off paths within 5 ps of a setup miss, since rerouting
# after the repair took up to 4 ps from the event inputs' setup paths.
repair_timing -hold -hold_margin $round_hold_margin -setup_margin 5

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

# Reroute every net of a changed cell and of its neighbours
# A new or wider cell can take the access points of the pins beside it,
# which stops the router with DRT-1231, so the nets of every cell within
# a micron of a changed one are rerouted too.
set nets {}
set margin [expr {[$block getDbUnitsPerMicron]}]
set touched {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach neighbour [$block getInsts] {
    set other [$neighbour getBBox]
    if {[[$neighbour getMaster] getType] eq "CORE"
        && [$other xMax] >= [$box xMin] - $margin && [$other xMin] <= [$box xMax] + $margin
        && [$other yMax] >= [$box yMin] - $margin && [$other yMin] <= [$box yMax] + $margin} {
      dict set touched [$neighbour getName] $neighbour
    }
  }
}
foreach inst [dict values $touched] {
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
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt

# Route in detail
# The router can stop with DRT-1231 on a pin next to a new cell, on a net
# that was not touched. The wires of that net are then taken off as well
# and the routing runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    utl::error FLW 12 "detailed routing failed: $message"
  }
  set net [[$block findITerm $pin] getNet]
  puts "eco: rerouting [$net getName] after DRT-1231 on $pin"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {![design_is_routed]} {
  utl::error FLW 11 "nets are left unrouted after the ECO"
}
write_db $prefix.odb
