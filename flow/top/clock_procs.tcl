# Clock tree procedures

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Move an instance so that its centre lies at x, y (um)
proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Place a new buffer between two nets
proc add_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  move_to $inst $x $y
  return $inst
}

proc input_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_macro_clock {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]
}

# Register and macro clock pins below a net, through buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[tree_sinks $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Buffers below a net whose output drives a register clock pin
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set drives_register 0
    foreach load [input_pins $out] {
      if {![is_buffer [$load getInst]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $inst
    }
    lappend leaves {*}[tree_leaves $out]
  }

  # Order the leaves by name
  # Sorting the handles themselves ordered them by memory address, so the
  # leaves were split in another order in another process.
  set unique {}
  foreach leaf $leaves {
    dict set unique [$leaf getName] $leaf
  }
  return [lmap name [lsort [dict keys $unique]] {dict get $unique $name}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

# Mean, earliest and latest arrival at the clock pins below a net (ps)
proc branch_latency {net} {
  set arrivals {}
  foreach iterm [tree_sinks $net] {
    set arrival [pin_arrival $iterm]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > -1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return {0 0 0 0}
  }
  set arrivals [lsort -real $arrivals]
  set total [tcl::mathop::+ {*}$arrivals]
  return [list [expr {$total / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
