# Top-level placement
source flow/top/setup.tcl

read_db $out_dir/3_pdn.odb
source $set_rc_tcl
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01

# Signals to M7; M8 and M9 carry the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7

# Cells the repairs may not use, as in synthesis
set_dont_use [concat $dont_use_cells $dont_map_cells DFFASRHQN*]

# Buffer every port before the constraints set the mode, because
# buffer_ports skips inputs under case analysis.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Buffer the inputs that feed a slice
# buffer_ports leaves out a port whose load has no timing view, as the
# slices have none yet. Each such port gets its own buffer in the strip.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  set feeds_slice 0
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} {
      set feeds_slice 1
    }
  }
  if {!$feeds_slice} {
    continue
  }
  # Keep brackets out of the new names, which SPEF would read as a bus,
  # and name the net apart from the buffer, because SPEF can't tell a
  # net's node from a pin of an instance of the same name.
  set name "[string map {\[ _ \] {}} [$bterm getName]]_buffer"
  set inst [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block ${name}ed]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  incr buffered
}
puts "place: $buffered slice inputs buffered"
read_sdc $::env(TOP_SDC)

# Global placement
# The design is sparse, so the density target keeps each band's logic
# together instead of spreading it over the whole L.
global_placement -timing_driven -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Electrical and setup repair with ideal clocks
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report slack per clock
# A quadrant clock reaches no top register until the slices have timing
# views, so a clock may have no path yet.
set report [open $out_dir/reports/place_timing.txt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    set line [format "%-9s no constrained path" $clock]
  } else {
    set line [format "%-9s wns %7.1f ps  tns %9.1f ps  endpoints %d" $clock $worst $total [llength $paths]]
  }
  puts $report $line
  puts "place: $line"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/place_paths.txt
check_setup -verbose > $out_dir/reports/place_check_setup.txt

# Count the cells by kind and flavour
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
    incr flops
  }
  if {[string match {*_SL} [$master getName]]} {
    incr slvt
  }
}
set summary [open $out_dir/reports/place_summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
close $summary
puts "place: $cells cells, $flops flops, [format %.0f $area] um2, [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]% SLVT"

write_db $out_dir/4_place.odb
