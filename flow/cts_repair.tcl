# Timing repair after the clock tree

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/stage_report.tcl
source $::env(LEVEL_TCL)
source $::env(BACKEND_TCL)
set_thread_count 4

set out_dir $::env(OUTPUT_DIR)
set prefix $out_dir/$::env(REPAIR_OUTPUT)
set repairs $::env(REPAIRS)
read_db $out_dir/$::env(REPAIR_INPUT).odb

# Load both corners
# The kit's fast RVT library lacks a few arcs of the slow one (STA-1111),
# which only matters for cells that repair does not pick.
suppress_message STA 1111
set fast_libs [kit_libs FF]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Set the wire models and layers
source $set_rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $dont_map_cells]
estimate_parasitics -placement

# Read the constraints with the tree built
# Every port budget now counts from the mean arrival at the registers,
# which is measured on the estimated wires, so they come first.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Free the clock gates' test enable
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# the shift mode every register behind a gate would be left out of the
# repair, while sign-off times them. The port is freed for this session
# and taken out of timing itself.
if {[info exists ::env(GATE_TEST_PORT)]} {
  set port [get_ports $::env(GATE_TEST_PORT)]
  unset_case_analysis $port
  set_false_path -from $port
}
report_stage ${prefix}_before

# Repair setup, then hold at both corners
# A fanout limit in this session alone splits the wide load-enable nets
# that placement left on one buffer. The hold margin covers the few ps
# that a flat run of the top reads worse than the slice alone.
if {"setup" in $repairs} {
  set_max_fanout $repair_max_fanout [current_design]
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
report_stage $prefix

write_db $prefix.odb
