# Session setup and procedures of the functional ECO
source flow/platform.tcl
source flow/top/report.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(TOP_OUT)
source flow/top/backend.tcl

set input $out_dir/$::env(ECO_INPUT)
set prefix $out_dir/$::env(ECO_OUTPUT)
set report_prefix $out_dir/reports/$::env(ECO_OUTPUT)
read_db $input.odb
set block [ord::get_db_block]

# Read the start database's cell names
# Every cell that the release had keeps its place; only the patch and
# the repair's own cells may be placed.
set start_cells {}
set handle [open $out_dir/start_cells.txt]
while {[gets $handle name] >= 0} {
  dict set start_cells $name 1
}
close $handle

proc lock_start_cells {} {
  global block start_cells
  set free {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } elseif {![string match FILLER* [[$inst getMaster] getName]]} {
      lappend free $inst
    }
  }
  return $free
}

proc unlock_start_cells {} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Take the wires off every net of the given cells
proc free_nets {cells extra} {
  global block
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  # Reconnect one pin of each net as well, which marks the net for the
  # incremental global router. Changes made in an earlier session, such
  # as the patch's, are otherwise not seen, and their nets stay unrouted.
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $nets
}

# Give the local nets guides of their own
# The incremental global router leaves a net whose pins share one gcell
# without guides, and the detailed router then leaves it open. Each such
# net gets its pins' box, widened by a gcell, on M1 to M3.
proc guide_local_nets {nets file} {
  global block
  write_guides $file
  set handle [open $file]
  set guided {}
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 1 && $line ni {( )}} {
      dict set guided $line 1
    }
  }
  close $handle
  set handle [open $file a]
  set added 0
  dict for {name net} $nets {
    if {[dict exists $guided $name] || [$block findNet $name] eq "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    if {[llength $boxes] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set margin 600
    puts $handle $name
    puts $handle "("
    foreach layer {M1 M2 M3} {
      puts $handle "[expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] $layer"
    }
    puts $handle ")"
    incr added
  }
  close $handle
  read_guides $file
  puts "eco: $added local nets given guides"
}

# Route in detail after the incremental global route
# The router can stop with DRT-1231 on a pin next to a new cell, on a net
# that was not touched. That net's wires are then taken off as well and
# the routing runs again.
proc route_in_detail {} {
  global block report_prefix
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc ${report_prefix}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      utl::error FLW 22 "detailed routing failed: $message"
    }
    set net [[$block findITerm $pin] getNet]
    puts "eco: rerouting [$net getName] after DRT-1231 on $pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set handle [open ${report_prefix}_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  if {$violations} {
    utl::error FLW 23 "$violations routing violations after the ECO, see ${report_prefix}_drc.rpt"
  }
  if {![design_is_routed]} {
    set open {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
      }
    }
    puts "eco: [llength $open] nets without wires, among them [lrange $open 0 19]"
    utl::error FLW 21 "nets are left unrouted after the ECO"
  }
}
