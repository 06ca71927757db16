# Top-level placement
source flow/top/setup.tcl

read_db $out_dir/3_pdn.odb

# Check the macros
# check_placement misses a macro that overlaps another macro or leaves the
# core, so each slice and bank is held here to be fixed, inside the core and
# clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 30 "place: macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 31 "place: macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 32 "place: macro $name overlaps [$other getName]"
    }
  }
}
puts "place: [llength $macros] macros fixed, inside the core and apart"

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

# Read the constraints strictly
# Any warning stops the stage, such as a name that matches nothing. A slice
# that has no timing view yet has no timing endpoint at its pins, so the
# warning on a bound to one of them (STA-1551) is let through.
set sdc $::env(TOP_SDC)
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set output [utl::teeStringEnd]
if {$failed} {
  utl::error FLW 1 "$sdc: $message"
}
foreach line [split $output "\n"] {
  if {![regexp {WARNING|Warning|Error} $line]} {
    continue
  }
  if {[regexp {STA-1551\] .* '([^/']+)/[^']+' is not a valid endpoint} $line -> instance] &&
      [get_lib_cells -quiet */[get_property [get_cells $instance] ref_name]] eq ""} {
    continue
  }
  utl::error FLW 2 "$sdc: $line"
}

# Find the endpoints that have no driver yet
# The chains are stitched after placement, so no scan flop's SI pin has a
# net until then. An output that only a slice without a timing view drives,
# through buffers, has no arrival until that view is read.
set undriven [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set undriven "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [$driver getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      dict set undriven [$bterm getName] 1
      break
    }
    if {![string match BUF* [$master getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "place: [dict size $undriven] endpoints have no driver yet"

# Check the constraints
# check_setup calls an endpoint unconstrained when no clocked path reaches
# it, also where set_max_delay bounds it from a reset port (a slice's reset
# pins), so a listed endpoint that has a timed path passes, as do those
# that have no driver yet. The resets need no port delay for the same
# reason, and scan_clk is a clock only in the mode shift.
set undelayed {prof_rst_n ev_rst0_n ev_rst1_n ev_rst2_n ev_rst3_n scan_clk}
set report $out_dir/reports/place_check_setup.txt
set handle [open $report w]
set problems {}
foreach flags {{-multiple_clock -no_clock -loops -generated_clocks} -unconstrained_endpoints -no_input_delay} {
  utl::teeStringBegin
  check_setup -verbose {*}$flags
  set output [string trim [utl::teeStringEnd]]
  if {$output eq ""} {
    continue
  }
  puts $handle $output
  set items {}
  foreach line [split $output "\n"] {
    if {[string match "  *" $line]} {
      lappend items [string trim $line]
    }
  }
  if {$items eq ""} {
    lappend problems [lindex [split $output "\n"] 0]
  }
  if {$flags eq "-unconstrained_endpoints"} {
    set items [lmap item $items {expr {[dict exists $undriven $item] ? [continue] : $item}}]
    set endpoints [concat {*}[lmap item $items {concat [get_pins -quiet $item] [get_ports -quiet $item]}]]
    if {$endpoints ne ""} {
      foreach path [find_timing_paths -to $endpoints -group_path_count 100000 -endpoint_path_count 1] {
        set items [lsearch -all -inline -not -exact $items [get_full_name [get_property $path endpoint]]]
      }
    }
  } elseif {$flags eq "-no_input_delay"} {
    set items [lmap item $items {expr {$item in $undelayed ? [continue] : $item}}]
  }
  lappend problems {*}$items
}
close $handle
if {$problems ne ""} {
  utl::error FLW 3 "check_setup flags [join [lrange $problems 0 4] {, }] ([llength $problems] in all), see $report"
}

# Global placement
# The design is sparse, so the density target keeps each band's logic
# together instead of spreading it over the whole L.
global_placement -timing_driven -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1

# Build the scan_en tree
# scan_en is constant in both modes, so repair after routing cannot see its
# 2,300 loads. The tree is planned here instead, before legalization: the
# loads are split in halves along the longer side until each group fits a
# leaf buffer, and the buffers are grouped the same way level by level.
# test_mode drives 20 pins and needs no tree.
set scan_enable_levels {20 BUFx4_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 12 BUFx12f_ASAP7_75t_L}
set scan_enable_root BUFx16f_ASAP7_75t_L
proc split_group {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_group [lrange $sorted $half end] $limit]]
}
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "place: scan_en drives [llength $port_loads] pins, not its port buffer alone"
}
set enable_root [[[lindex $port_loads 0] getInst] findITerm Y]
set enable_net [$enable_root getNet]
set members {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend members [list $iterm $x $y]
  }
}
set level 0
foreach {limit cell} $scan_enable_levels {
  if {[llength $members] <= $limit} {
    break
  }
  incr level
  set master [[ord::get_db] findMaster $cell]
  set next {}
  set index 0
  foreach group [split_group $members $limit] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]]] / [llength $group])}]
    set inst [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
    set branch [odb::dbNet_create $block scan_en_branch_${level}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach member $group {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $branch
    }
    [$inst findITerm Y] connect $branch
    [$inst findITerm A] connect $enable_net
    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  puts "place: scan_en level $level, $index buffers of $cell"
  set members $next
}
[$enable_root getInst] swapMaster [[ord::get_db] findMaster $scan_enable_root]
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

# Check that every cell reaches the supply mesh
# Placement leaves the supply pins of the cells that it adds unconnected
# until repair connects them. They are connected here, after the database is
# written, so that the check covers every cell without changing the database
# that the later stages and the release hashes are built from.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $out_dir/reports/place_supply_$net.txt
}
