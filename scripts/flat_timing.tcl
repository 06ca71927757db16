# Flat timing across the hierarchy
#
# Run in sta, one mode and one corner a session:
#   env FLAT_MODE=func FLAT_CORNER=SS sta -no_init -exit scripts/flat_timing.tcl
# FLAT_PERIOD_SCALE scales every clock's period, for the check's own test.
# FLAT_TOP_DIR reads the top from another build folder, such as an ECO's.
# FLAT_QUADRANT_REFERENCE=mean counts the quadrant budget from the mean
# arrival of ev_clk{q} at the slices' registers instead of the pin (func only).

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set scale [expr {[info exists ::env(FLAT_PERIOD_SCALE)] ? $::env(FLAT_PERIOD_SCALE) : 1.0}]
set reference [expr {[info exists ::env(FLAT_QUADRANT_REFERENCE)] ? $::env(FLAT_QUADRANT_REFERENCE) : "pin"}]
if {$reference ni {pin mean}} {
  fail "FLAT_QUADRANT_REFERENCE is $reference, not pin or mean"
}
if {$reference eq "mean" && $mode ne "func"} {
  fail "the quadrant budget from the registers' mean is timed in the mode func only"
}
file mkdir $report_dir
set slices {u_slice0 paros_slice_south u_slice1 paros_slice_south u_slice2 paros_slice_west u_slice3 paros_slice_west}

# Every input must be there
set top_dir [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/paros_pmu"}]
puts "flat_timing: the top from $top_dir"
set netlists [list build/paros_slice_south/6_final.v build/paros_slice_west/6_final.v $top_dir/6_final.v]
set parasitics [list $top_dir/6_final.spef build/paros_slice_south/6_final.spef build/paros_slice_west/6_final.spef]
foreach file [concat $netlists $parasitics] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Read the corner's cells and the SRAMs' typical view
source flow/platform.tcl
foreach lib [concat [kit_libs $corner] $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib] {
  read_liberty $lib
}
puts "flat_timing: $mode at $corner"

# Link the top over the slices' own netlists
foreach netlist $netlists {
  read_verilog $netlist
}
link_design paros_pmu
puts "flat_timing: [llength [get_cells -hierarchical *]] instances linked"

# Read each level's parasitics, a slice's under its instance
read_spef $top_dir/6_final.spef
foreach {instance level} $slices {
  read_spef -path $instance build/$level/6_final.spef
}

# Scale the clocks for the check's own test
if {$scale != 1.0} {
  rename create_clock sdc_create_clock
  proc create_clock {args} {
    set index [lsearch -exact $args -period]
    lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $::scale}]
    uplevel 1 sdc_create_clock $args
  }
  puts "flat_timing: every clock period scaled by $scale"
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/pmu_$mode.sdc

# Crossings inside the slices
# The top's constraints see a slice only at its pins, so the slices' own
# exceptions between ev_clk and prof_clk are set here again on the flat
# netlist, with the same bounds and reasons: Gray buses, toggles and
# handshakes into two-stage synchronizers within 500 ps, held data taken
# after a synchronized qualifier within 800 ps, and no hold relation
# between the asynchronous clocks. The epoch takes the top's 600 ps and
# the slice's 200 ps from the top's register to each slice's synchronizer.
if {$mode eq "func"} {
  foreach q {0 1 2 3} {
    set synchronizers [get_pins u_slice$q/*_sync.stage1*_reg/D]
    set_max_delay 500 -ignore_clock_latency -from [get_clocks prof_clk] -to $synchronizers
    set_max_delay 500 -ignore_clock_latency -from [get_clocks ev_clk$q] -to $synchronizers
    set_max_delay 800 -ignore_clock_latency -from [get_clocks ev_clk$q] -to [get_clocks prof_clk]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks prof_clk] -to [get_clocks ev_clk$q]
    set_false_path -hold -from [get_clocks ev_clk$q] -to [get_clocks prof_clk]
    set_false_path -hold -from [get_clocks prof_clk] -to [get_clocks ev_clk$q]
  }
  set_max_delay 800 -ignore_clock_latency -through [get_pins {u_slice*/epoch[*]}]
}

# Set the slices' epoch exception again in the mode shift
# The top's shift constraints name the slices' epoch pins as endpoints,
# which they are only in the slices' views, so on the flat netlist the
# slices' own bound and hold exception go through those pins.
if {$mode eq "shift"} {
  set_max_delay 800 -ignore_clock_latency -through [get_pins {u_slice*/epoch[*]}]
  set_false_path -hold -through [get_pins {u_slice*/epoch[*]}]
}

# Synchronizers inside the slices, in the mode shift
# scan_clk reaches a slice's two clock pins through different trees of the
# top, so the crossings between them see skew that the slices' own shift
# constraints, with one clock on both pins, do not. Their first stages get
# no hold check here, since they are on no chain and no shifted value
# depends on them (make sync-proof; the top's shift constraints give the
# reason too). The count is printed so that a pattern that matches nothing
# is seen.
if {$mode eq "shift"} {
  set synchronizers [get_pins u_slice*/*_sync.stage1*_reg/D]
  if {[llength $synchronizers] == 0} {
    fail "no synchronizer first stage found in the slices"
  }
  puts "flat_timing: shift, no hold check at [llength $synchronizers] synchronizer first stages in the slices"
  set_false_path -hold -to $synchronizers
}

# Quadrant inputs from the slices' register mean
# A quadrant whose launching registers are balanced against the slices'
# registers launches its data that much after the edge at the top's pin,
# so each quadrant's input delays move later by the mean arrival of its
# clock at those registers, measured here on the propagated tree. The
# quadrant inputs' slack is reported before and after the move.
proc quadrant_slack {q label} {
  set line [format "%-6s %-3s q%d %-16s" $::mode $::corner $q $label]
  foreach side {max min} {
    set paths [find_timing_paths -from [get_ports q${q}_*] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      fail "no path from the q${q}_ inputs"
    }
    set slack ""
    set total 0.0
    set negative 0
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
      if {$value < 0} {
        set total [expr {$total + $value}]
        incr negative
      }
    }
    append line [format "  %-5s wns %8.1f tns %10.1f ps (%d of %d negative)" \
      [expr {$side eq "max" ? "setup" : "hold"}] $slack $total $negative [llength $paths]]
  }
  puts "flat_timing: $line"
  return $line
}

set quadrant_lines {}
if {$reference eq "mean"} {
  foreach q {0 1 2 3} {
    lappend quadrant_lines [quadrant_slack $q "from the pin"]
  }
  foreach q {0 1 2 3} {
    if {[catch {mean_clock_arrival ev_clk$q} latency] || ![string is double -strict $latency] || $latency <= 0} {
      fail "no mean arrival of ev_clk$q at the slices' registers: $latency"
    }
    set period [get_property [get_clocks ev_clk$q] period]
    set quadrant [get_ports q${q}_*]
    set_input_delay -clock ev_clk$q -max [expr {$period / 2 + $latency}] $quadrant
    set_input_delay -clock ev_clk$q -min $latency $quadrant
    puts [format "flat_timing: %-6s %-3s q%d mean arrival of ev_clk%d at the registers %.1f ps" $mode $corner $q $q $latency]
    lappend quadrant_lines [quadrant_slack $q "from the mean"]
  }
}

# Report setup and hold per clock
set report [open $report_dir/${mode}_$corner.txt w]
set worst {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set line [format "%-6s %-3s %-9s" $mode $corner $clock]
  foreach side {max min} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set slack ""
    set total 0.0
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
      if {$value < 0} {
        set total [expr {$total + $value}]
      }
    }
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    if {$slack eq ""} {
      append line [format "  %-5s no path" $label]
    } else {
      append line [format "  %-5s wns %8.1f tns %10.1f ps (%d endpoints)" $label $slack $total [llength $paths]]
    }
  }
  puts $report $line
  puts "flat_timing: $line"
}

# Every path group counts, exceptions and recovery too
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  dict set worst $side $slack
  set line [format "%-6s %-3s all groups %-5s wns %8.1f ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  puts $report $line
  puts "flat_timing: $line"
}

# Hold inside each slice
# Register-to-register hold within one slice, which the slice's own run
# should leave with a few ps to spare, since flat timing reads it worse.
foreach {instance level} $slices {
  set cells [get_cells $instance/*]
  set paths [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    set line [format "%-6s %-3s inside %-8s hold  no path" $mode $corner $instance]
  } else {
    set path [lindex $paths 0]
    set line [format "%-6s %-3s inside %-8s hold  wns %8.1f ps to %s" $mode $corner $instance \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  puts $report $line
  puts "flat_timing: $line"
}
foreach line $quadrant_lines {
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/${mode}_${corner}_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/${mode}_${corner}_hold_paths.txt

# Report the quadrant mode's slack without a verdict
# The block is signed off with the quadrant budget counted from the pin, so
# a miss in this mode is the figure it exists to show, not a fault of the
# layout. It exits 0 once every figure is written and fails only when it
# cannot produce them, so that a missing figure is never read as a result.
if {$reference eq "mean"} {
  puts "flat_timing: done $mode at $corner, quadrant budget from the registers' mean, no verdict"
  exit 0
}

if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
  fail "negative slack in $mode at $corner, see $report_dir/${mode}_$corner.txt"
}
puts "flat_timing: PASS $mode at $corner"
