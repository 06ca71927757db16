# Top-level hand-off views, one corner or the abstract a session
source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
set view_dir $out_dir/views
set corner $::env(VIEW_CORNER)

read_db $out_dir/6_final.odb

# Abstract, netlist and parasitics
if {$corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/paros_pmu_abstract.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/paros_pmu.v
  file copy -force $out_dir/6_final.spef $view_dir/paros_pmu.spef
  puts "views: abstract, netlist and parasitics written"
  exit
}

# Constraints of one mode, with the tree's reference pins resolved
if {[string match sdc_* $corner]} {
  set mode [string range $corner 4 end]
  foreach lib [concat $slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $::env(TOP_SLICE_LIBS)] {
    read_liberty $lib
  }
  read_spef $out_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/pmu_$mode.sdc
  write_sdc -no_timestamp $view_dir/paros_pmu_$mode.sdc
  puts "views: paros_pmu_$mode.sdc written"
  exit
}

# Timing view of one corner
# The kit's views of the corner, and the SRAMs' typical view, which is the
# only one they have. The ports are driven ideally, because
# write_timing_model would count the driving cell into every arc.
suppress_message STA 1111
set libs [kit_libs $corner]
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
foreach slice {paros_slice_south paros_slice_west} {
  set view build/$slice/views/${slice}_$corner.lib
  if {[file exists $view]} {
    lappend libs $view
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/pmu_func.sdc
set_drive 0 [all_inputs]
write_timing_model -library_name paros_pmu_$corner -cell_name paros_pmu $view_dir/paros_pmu_$corner.lib
puts "views: paros_pmu_$corner.lib written"
