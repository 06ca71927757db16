# Floorplan

source [file dirname [info script]]/platform.tcl
source $::env(LEVEL_TCL)
set_thread_count 4

set design $::env(DESIGN)
set out_dir $::env(OUTPUT_DIR)

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $design

# Drop the mapper's buffers
# ABC buffers against an estimated load. Placement repair buffers the real
# wires, so the mapper's buffers are removed before the core is sized.
remove_buffers

# Sum the cell area as it will be placed
# Plain flops are counted at their scan twin's size, since every flop
# but a synchronizer's is swapped before placement.
set synchronizers {}
set handle [open $out_dir/1_synth_synchronizers.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set synchronizers $name 1
}
close $handle
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set prefix [lindex [split [$master getName] _] 0]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $scan_twins $prefix] && ![dict exists $synchronizers $name]} {
    set suffix [string range [$master getName] [string length $prefix] end]
    set master [$db findMaster [dict get $scan_twins $prefix]$suffix]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for the target utilization and aspect
# The height is rounded to whole rows and the width to whole sites.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {$outline_cell_area / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um (%.1f%% utilized), die %.3f x %.3f um" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $make_tracks_tcl

# Spread the constant drivers
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_low_cell/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_high_cell/H] 0]

# Tap the wells
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell

write_db $out_dir/2_1_init.odb
