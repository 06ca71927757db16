# Timing repair of the functional ECO, one mode
source flow/top/eco_procs.tcl

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the database in memory, so a
# session that extracts never writes the layout.
if {$::env(ECO_STEP) eq "extract"} {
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

# Find the pins that the patch touched: every pin of a patch cell and
# every pin on its data nets. Paths through them, or ending at them, are
# the patch's; the rest of the top met timing in the release.
set patch_names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend patch_names [$inst getName]
  }
}
proc patch_pins {} {
  global block patch_names
  set pins {}
  foreach name $patch_names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE}} {
        continue
      }
      foreach other [$net getITerms] {
        set pattern "[string map {\\ "" [ ? ] ?} [[$other getInst] getName]]/[[$other getMTerm] getName]"
        dict set pins $pattern 1
      }
    }
  }
  return [get_pins [dict keys $pins]]
}

# Each search's paths are read before the next, which frees them
proc patch_slack {side} {
  set pins [patch_pins]
  set worst ""
  foreach direction {-through -to} {
    foreach path [find_timing_paths $direction $pins -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

puts "eco: timing the patch"
set setup [patch_slack max]
set hold [patch_slack min]
if {$setup >= 0 && $hold >= 0} {
  puts [format "eco: the patch's paths meet setup by %.1f ps and hold by %.1f ps in the mode %s" $setup $hold $mode]
  file copy -force $input.odb $prefix.odb
  exit
}
puts [format "eco: the patch's paths have setup %.1f ps and hold %.1f ps in the mode %s, repairing" $setup $hold $mode]

# Repair by adding buffers only
# No start cell may be resized, swapped or removed. Hold repair only adds
# delay cells; setup repair is held to buffering. Each start cell is
# compared afterwards, and any change stops the stage.
set names {}
set masters {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -sequence "buffer" -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
}
if {$hold < 0} {
  repair_hold -hold_margin 0
}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $names $name]} {
    lappend added $inst
  } elseif {[dict exists $start_cells $name] &&
            [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    utl::error FLW 24 "repair changed the start cell $name"
  }
}
puts "eco: [llength $added] cells added by repair"

# Place the repair's cells and route again
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose
set nets [free_nets $added {}]
puts "eco: rerouting [dict size $nets] nets"
global_route -end_incremental -allow_congestion -congestion_report_file ${report_prefix}_congestion.rpt
guide_local_nets $nets ${report_prefix}.guide
route_in_detail
write_db $prefix.odb
