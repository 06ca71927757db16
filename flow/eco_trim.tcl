# Hold trim by threshold swaps on the routed layout

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage_report.tcl
source $::env(LEVEL_TCL)
source $::env(BACKEND_TCL)
set_thread_count 4

set out_dir $::env(OUTPUT_DIR)
set prefix $out_dir/$::env(TRIM_OUTPUT)
read_db $out_dir/$::env(TRIM_INPUT).odb

# Load both corners on the extracted wires
suppress_message STA 1111
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [kit_libs FF] {
  read_liberty -corner fast $lib
}
source $set_rc_tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TRIM_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage ${prefix}_before

# Targets, in ps
# A hold cell is 20 to 30 ps, more than the window of some event-edge
# inputs, and rerouting after the last repair left a few of them up to
# 1.1 ps short of hold, which sign-off read 0.6 ps worse. A cell of the
# same footprint with a higher threshold adds a few ps and needs no new
# wire, so the cells on each short path are moved one flavour slower, one
# at a time, while setup at its endpoint and over the level stays above
# the floor.
set hold_target 2.0
set setup_floor 1.0
set flavours {SL L R}

proc slower_master {master} {
  upvar flavours flavours
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [expr {[lsearch -exact $flavours $flavour] + 1}]
  if {$next >= [llength $flavours]} {
    return ""
  }
  return $stem[lindex $flavours $next]
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Take each short path's endpoint and cells before any swap
# A swap updates the timing graph, and a path found before it must not be
# read after it.
set block [ord::get_db_block]
set db [ord::get_db]
set targets {}
set paths [find_timing_paths -path_delay min -slack_max $hold_target \
  -group_path_count 1000 -endpoint_path_count 1]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set odb_inst [$block findInst [get_full_name $inst]]
    if {$odb_inst eq "NULL" || [[$odb_inst getMaster] isSequential]} {
      continue
    }
    if {[lsearch -exact $cells $odb_inst] < 0} {
      lappend cells $odb_inst
    }
  }
  lappend targets [list $endpoint $cells]
}
puts "trim: [llength $targets] endpoints below $hold_target ps of hold"

# Swap along each short path until its endpoint meets the target
set swaps 0
set kept_short {}
foreach target $targets {
  lassign $target endpoint cells
  set endpoint_pin [get_pins $endpoint]
  set changed 1
  while {[get_property $endpoint_pin slack_min] < $hold_target && $changed} {
    set changed 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      set slower [slower_master $master]
      if {$slower eq "" || [$db findMaster $slower] eq "NULL"} {
        continue
      }
      set before_setup [worst_setup]
      $inst swapMaster [$db findMaster $slower]
      set endpoint_setup [get_property $endpoint_pin slack_max]
      set level_setup [worst_setup]
      if {$endpoint_setup < $setup_floor || $level_setup < min($before_setup, $setup_floor)} {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      incr swaps
      set changed 1
      puts [format "trim: %s %s to %s, hold %.1f ps, setup %.1f ps at %s" [$inst getName] $master $slower \
        [get_property $endpoint_pin slack_min] $endpoint_setup $endpoint]
      break
    }
  }
  set hold [get_property $endpoint_pin slack_min]
  if {$hold < $hold_target} {
    lappend kept_short [format "%s %.1f" $endpoint $hold]
  }
}
puts "trim: $swaps cells swapped to a slower flavour"
foreach line $kept_short {
  puts "trim: still short of the target: $line ps"
}
report_stage $prefix
write_db $prefix.odb
