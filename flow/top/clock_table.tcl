# Top-level clock table from the routed layout
source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
suppress_message STA 1111

read_db $out_dir/6_final.odb
foreach lib [concat $slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $::env(TOP_SLICE_LIBS)] {
  read_liberty $lib
}
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/pmu_func.sdc
source flow/top/clock_procs.tcl
set block [ord::get_db_block]

# Targets of the specification (ps)
set prof_insertion_limit 600
set prof_skew_limit 100
set ev_insertion_limit 600

# Tighten both insertion limits for the table's own test
if {[info exists ::env(CLOCK_TABLE_INSERTION_LIMIT)]} {
  set prof_insertion_limit $::env(CLOCK_TABLE_INSERTION_LIMIT)
  set ev_insertion_limit $::env(CLOCK_TABLE_INSERTION_LIMIT)
}
set table_file [expr {[info exists ::env(CLOCK_TABLE_FILE)] ? $::env(CLOCK_TABLE_FILE) : "$out_dir/reports/clock_table.txt"}]

# Latency inside each slice, from the slices' own routed databases
set inside {}
set handle [open $::env(TOP_SLICE_LATENCY_DETAIL)]
while {[gets $handle line] >= 0} {
  lassign $line master clock mean earliest latest
  dict set inside $master $clock [list $mean $earliest $latest]
}
close $handle

proc summary {arrivals} {
  set arrivals [lsort -real $arrivals]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

proc sink_arrivals {net} {
  set arrivals {}
  foreach iterm [tree_sinks $net] {
    lappend arrivals [pin_arrival $iterm]
  }
  return $arrivals
}

# Regions of each clock
set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {} _region.u_gate.u_icg {} u_ {}} [$inst getName]]
  set arrivals [sink_arrivals [[$inst findITerm GCLK] getNet]]
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  lappend rows [list prof_clk $name {*}[summary $arrivals] $slack]
}
lappend rows [list prof_clk ungated {*}[summary [sink_arrivals [$block findNet prof_clk_ungated]]] ""]
lappend rows [list hclk tree {*}[summary [sink_arrivals [$block findNet hclk_tree]]] ""]
foreach q {0 1 2 3} {
  set slice [$block findInst u_slice$q]
  set master [[$slice getMaster] getName]
  foreach {clock pin} [list prof_clk prof_clk ev_clk$q ev_clk] {
    set arrival [pin_arrival [$slice findITerm $pin]]
    set key [expr {$pin eq "prof_clk" ? "prof_clk" : "ev_clk"}]
    if {![dict exists $inside $master $key]} {
      utl::error FLW 20 "no latency inside $master for $key"
    }
    lassign [dict get $inside $master $key] mean earliest latest
    lappend rows [list $clock slice$q [expr {$arrival + $mean}] [expr {$arrival + $earliest}] [expr {$arrival + $latest}] 1 "" $arrival]
  }
}

# Write the table and hold it to the targets
set table [open $table_file w]
puts $table [format "%-9s %-16s %8s %8s %8s %8s %6s %10s" clock region mean min max skew sinks enable]
set failed 0
foreach clock {prof_clk ev_clk0 ev_clk1 ev_clk2 ev_clk3 hclk} {
  set earliest 1e9
  set latest 0
  foreach row $rows {
    lassign $row row_clock name mean min max count slack pin
    if {$row_clock ne $clock} {
      continue
    }
    set earliest [expr {min($earliest, $min)}]
    set latest [expr {max($latest, $max)}]
    set enable [expr {$slack eq "" ? "" : [format %.1f $slack]}]
    puts $table [format "%-9s %-16s %8.1f %8.1f %8.1f %8.1f %6d %10s" $clock $name $mean $min $max [expr {$max - $min}] $count $enable]
    if {$slack ne "" && $slack < 0} {
      puts $table "FAIL      the enable of $name misses setup by [format %.1f [expr {-$slack}]] ps"
      set failed 1
    }
  }
  set line [format "%-9s insertion at most %.1f ps, skew %.1f ps" $clock $latest [expr {$latest - $earliest}]]
  puts $table $line
  puts "clock_table: $line"
  if {$clock eq "prof_clk" && ($latest > $prof_insertion_limit || $latest - $earliest > $prof_skew_limit)} {
    puts $table "FAIL      prof_clk over $prof_insertion_limit ps insertion or $prof_skew_limit ps skew"
    set failed 1
  }
  if {[string match ev_clk* $clock] && $latest > $ev_insertion_limit} {
    puts $table "FAIL      $clock over $ev_insertion_limit ps insertion"
    set failed 1
  }
}
close $table
puts [exec cat $table_file]
if {$failed} {
  utl::error FLW 21 "the clock table misses a target"
}
puts "clock_table: PASS"
