# Synchronizer proof for scan shift
#
# In the mode shift, flat timing gives the first stage of every synchronizer
# in the slices no hold check, and the top's constraints give the slices'
# epoch pins none. This trace proves on the netlist what those exceptions
# rest on: each epoch pin reaches only its own first stage, every first
# stage is a non-scan flop, and what any first stage captures reaches,
# through logic and non-scan flops, only the D pins of scan flops whose SE
# is 1 and the enables of clock gates whose SE is 1 with scan_en and
# test_mode held high. No port, chain input, clock, reset or macro pin
# reads it.

proc stop {status message} {
  puts "sync_proof: $message"
  exit $status
}

# Collect the end loads of a net, through buffers and inverters
proc end_loads {net} {
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

# Drop the database's escapes, which the timer's names do not have
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc violation {message} {
  global level violations
  incr violations
  puts "sync_proof: $level violation: $message"
}

# Sort an input pin by its Liberty cell
# Set and clear pins are found by their set/clear arcs and their recovery
# and removal checks, because the kit's names for them are swapped.
proc pin_role {master pin} {
  global roles
  if {[dict exists $roles $master $pin]} {
    return [dict get $roles $master $pin]
  }
  set cell [sta::find_liberty_cell $master]
  set port [expr {$cell eq "NULL" ? "NULL" : [$cell find_liberty_port $pin]}]
  if {$port eq "NULL"} {
    set role unknown
  } elseif {[get_property $port is_clock]} {
    set role clock
  } else {
    set role logic
    foreach arcs [$cell timing_arc_sets] {
      set arc_role [$arcs role]
      if {($arc_role eq "Reg Set/Clr" && [[$arcs from] name] eq $pin)
          || ($arc_role in {recovery removal} && [[$arcs to] name] eq $pin)} {
        set role asynchronous
        break
      }
      if {$arc_role in {"Reg Clk to Q" "Latch En to Q" "Latch D to Q" setup hold}} {
        set role data
      }
    }
  }
  dict set roles $master $pin $role
  return $role
}

# Evaluate a pin with the test controls held
proc shift_value {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return unknown
  }
  return [sta::pin_sim_logic_value $pin]
}

# Read the options
foreach name {SYNC_PROOF_LEVEL SYNC_PROOF_DB FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop 2 "FAIL, cannot run: $name is not set"
  }
}
set level $::env(SYNC_PROOF_LEVEL)
set database $::env(SYNC_PROOF_DB)
set fault [expr {[info exists ::env(SYNC_PROOF_FAULT)] ? $::env(SYNC_PROOF_FAULT) : ""}]
set scan_enable [expr {[info exists ::env(SYNC_PROOF_SCAN_EN)] ? $::env(SYNC_PROOF_SCAN_EN) : 1}]
if {![file exists $database]} {
  stop 2 "$level FAIL, cannot run: missing $database"
}

# Read the cells of one corner
source flow/platform.tcl
if {$fault eq ""} {
  foreach lib $slow_libs {
    if {![file exists $lib]} {
      stop 2 "$level FAIL, cannot run: missing $lib"
    }
    read_liberty $lib
  }
}

puts "sync_proof: $level reading $database"
read_db $database
set block [ord::get_db_block]

# Find the epoch synchronizer's stages and every first stage by name
# The pattern is the one in the slices' shift constraints.
set stage1 {}
set stage2 {}
set first_stages {}
set synchronizers {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_slice\.u_capture\.u_epoch_sync\.stage([12])\[([0-9]+)\]_reg$} $name -> stage index]} {
    dict set stage$stage $index $inst
  }
  if {[string match *_sync.stage1*_reg $name]} {
    dict set first_stages $name $inst
    regexp {^(.*_sync)\.stage1} $name -> synchronizer
    dict incr synchronizers $synchronizer
  }
}
set epoch_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^epoch\[([0-9]+)\]$} [plain_name $bterm] -> index]} {
    dict set epoch_ports $index $bterm
  }
}
puts "sync_proof: $level [dict size $stage1] epoch stage1 flops, [dict size $stage2] epoch stage2 flops, [dict size $epoch_ports] epoch ports"
puts "sync_proof: $level [dict size $first_stages] first stages in [dict size $synchronizers] synchronizers"
dict for {synchronizer count} $synchronizers {
  puts "sync_proof: $level   $synchronizer: $count"
}
if {[dict size $stage1] == 0} {
  stop 2 "$level FAIL, cannot run: no stage1 flop of u_slice.u_capture.u_epoch_sync"
}
if {[dict size $synchronizers] < 2} {
  stop 2 "$level FAIL, cannot run: no crossing synchronizer besides the epoch's"
}

# Write a bad copy for the self-test
# Each fault hangs new loads on a different synchronizer net, so that the
# proof has to name the new objects.
if {$fault ne ""} {
  proc add_cell {master name} {
    return [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  }
  proc tied_low_net {} {
    set tie [add_cell TIELOx1_ASAP7_75t_L sync_proof_tie_low]
    set net [odb::dbNet_create [ord::get_db_block] sync_proof_tied_low]
    [$tie findITerm L] connect $net
    return $net
  }
  proc output_net {stage index} {
    return [[[dict get $stage $index] findITerm QN] getNet]
  }
  switch -- $fault {
    epoch-load {
      set flop [add_cell DFFHQNx1_ASAP7_75t_L sync_proof_port_flop]
      [$flop findITerm D] connect [[dict get $epoch_ports 3] getNet]
    }
    nonscan-load {
      set flop [add_cell DFFHQNx1_ASAP7_75t_L sync_proof_extra_flop]
      [$flop findITerm D] connect [output_net $stage1 0]
      set flop_net [odb::dbNet_create $block sync_proof_extra_net]
      [$flop findITerm QN] connect $flop_net
      set clocked [add_cell DFFHQNx1_ASAP7_75t_L sync_proof_clocked_flop]
      [$clocked findITerm CLK] connect $flop_net
    }
    port {
      set port [odb::dbBTerm_create [output_net $stage1 1] sync_proof_extra_port]
      $port setIoType OUTPUT
      $port setSigType SIGNAL
    }
    scan-enable {
      # Take the scan enable of a real chain flop for the flop that must pass.
      foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          set shift_net [[$inst findITerm SE] getNet]
          break
        }
      }
      set tie_net [tied_low_net]
      set tied [add_cell SDFHx1_ASAP7_75t_L sync_proof_tied_scan_flop]
      [$tied findITerm D] connect [output_net $stage1 2]
      [$tied findITerm SE] connect $tie_net
      set shifting [add_cell SDFHx1_ASAP7_75t_L sync_proof_shifting_scan_flop]
      [$shifting findITerm D] connect [output_net $stage1 2]
      [$shifting findITerm SE] connect $shift_net
    }
    stage2-exit {
      set scan [add_cell SDFHx1_ASAP7_75t_L sync_proof_si_flop]
      [$scan findITerm SI] connect [output_net $stage2 4]
      set port [odb::dbBTerm_create [output_net $stage2 5] sync_proof_stage2_port]
      $port setIoType OUTPUT
      $port setSigType SIGNAL
    }
    reset {
      set flop [add_cell DFFASRHQNx1_ASAP7_75t_L sync_proof_reset_flop]
      [$flop findITerm RESETN] connect [output_net $stage2 6]
    }
    gate-enable {
      # Take the test enable of a real clock gate for the gate that must pass.
      foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set test_net [[$inst findITerm SE] getNet]
          break
        }
      }
      set tie_net [tied_low_net]
      set open [add_cell ICGx2_ASAP7_75t_L sync_proof_open_gate]
      [$open findITerm ENA] connect [output_net $stage2 7]
      [$open findITerm SE] connect $tie_net
      set blocked [add_cell ICGx2_ASAP7_75t_L sync_proof_blocked_gate]
      [$blocked findITerm ENA] connect [output_net $stage2 7]
      [$blocked findITerm SE] connect $test_net
    }
    crossing-exit {
      # A crossing synchronizer's first stage reaches an output port and
      # the clock pin of a new flop.
      set inst [dict get $first_stages u_slice.u_feed.u_overflow_sync.stage1_reg]
      set net [[$inst findITerm QN] getNet]
      set port [odb::dbBTerm_create $net sync_proof_crossing_port]
      $port setIoType OUTPUT
      $port setSigType SIGNAL
      set clocked [add_cell DFFHQNx1_ASAP7_75t_L sync_proof_crossing_clocked_flop]
      [$clocked findITerm CLK] connect $net
    }
    scan-stage {
      # A new first stage is a scan flop that samples a crossing.
      set inst [dict get $first_stages u_slice.u_feed.u_acknowledge_sync.stage1_reg]
      set scan [add_cell SDFHx1_ASAP7_75t_L u_slice.sync_proof_scan_sync.stage1_reg]
      [$scan findITerm D] connect [[$inst findITerm D] getNet]
    }
    default {
      stop 2 "$level FAIL, cannot run: unknown fault $fault"
    }
  }
  write_db $::env(SYNC_PROOF_FAULT_DB)
  stop 0 "$level fault $fault written to $::env(SYNC_PROOF_FAULT_DB)"
}

# Hold the test controls
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    stop 2 "$level FAIL, cannot run: no port $port"
  }
}
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
puts "sync_proof: $level scan_en held at $scan_enable, test_mode at 1"

# Check that each epoch port reaches only its own first stage
set violations 0
set port_loads 0
foreach index [lsort -integer [dict keys $epoch_ports]] {
  set bterm [dict get $epoch_ports $index]
  set ends [end_loads [$bterm getNet]]
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      if {$object ne $bterm} {
        violation "epoch\[$index\] reaches port [plain_name $object]"
      }
      continue
    }
    incr port_loads
    set target [expr {[dict exists $stage1 $index] ? [dict get $stage1 $index] : ""}]
    if {[$object getInst] ne $target || [[$object getMTerm] getName] ne "D"} {
      violation "epoch\[$index\] reaches [plain_name [$object getInst]]/[[$object getMTerm] getName], not stage1\[$index\]/D"
    }
  }
}
foreach index [dict keys $stage1] {
  if {![dict exists $epoch_ports $index]} {
    violation "stage1\[$index\] has no epoch\[$index\] port"
  }
}

# Follow each first stage through logic and non-scan flops
# A path may end only where shift ignores its value: the D pin of a scan
# flop, or the enable of a clock gate, whose SE is 1 with the controls held.
set roles {}
set crossed_flops {}
set crossed_cells {}
set accepted [dict create scan_data {} gate_enable {}]
foreach name [lsort [dict keys $first_stages]] {
  set inst [dict get $first_stages $name]
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] || [$inst findITerm SE] ne "NULL" || [$inst findITerm SI] ne "NULL"} {
    violation "$name is $master, not a non-scan flop"
  }

  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] {}]
    }
  }
  set seen {}
  set crossed [dict create $name 1]
  set flops 0
  set cells 0
  set ends 0
  set loads 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending next]
    lassign $next net path
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set via [expr {[llength $path] > 0 ? " through [join $path {, }]" : ""}]

    foreach bterm [$net getBTerms] {
      violation "$name reaches port [plain_name $bterm]$via"
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      set load_name [plain_name $load]
      set load_master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set end $load_name/$pin
      set role [expr {[[$load getMaster] isBlock] ? "macro" : [pin_role $load_master $pin]}]

      # Reject the pins that no shift setting can cover
      switch -- $role {
        macro {
          violation "$name reaches macro pin $end of $load_master$via"
          continue
        }
        unknown {
          violation "$name reaches $end of $load_master, which has no Liberty view$via"
          continue
        }
        clock {
          violation "$name reaches clock pin $end$via"
          continue
        }
        asynchronous {
          violation "$name reaches asynchronous set/reset pin $end$via"
          continue
        }
      }

      # Accept scan data and enables that SE held high deselects
      if {$role eq "data" && [string match SDFH* $load_master]} {
        if {$pin ne "D"} {
          violation "$name reaches $pin pin $end of a scan flop$via"
          continue
        }
        set value [shift_value $load_name/SE]
        if {$value ne "1"} {
          violation "$name reaches $end, whose SE is $value in shift$via"
          continue
        }
        incr ends
        dict set accepted scan_data $end 1
        continue
      }
      if {$role eq "data" && [string match ICG* $load_master]} {
        if {$pin ne "ENA"} {
          violation "$name reaches $pin pin $end of a clock gate$via"
          continue
        }
        set value [shift_value $load_name/SE]
        if {$value ne "1"} {
          violation "$name reaches clock gate enable $end, whose SE is $value in shift$via"
          continue
        }
        puts "sync_proof: $level blocked: $name reaches clock gate enable $end, whose SE is 1 in shift$via"
        incr ends
        dict set accepted gate_enable $end 1
        continue
      }
      if {$role eq "data" && ([$load findITerm SE] ne "NULL" || [$load findITerm SI] ne "NULL")} {
        violation "$name reaches $end of $load_master, a scan cell that is not SDFH$via"
        continue
      }

      # Cross non-scan flops and logic to their outputs
      if {[dict exists $crossed $load_name]} {
        continue
      }
      dict set crossed $load_name 1
      if {$role eq "data"} {
        incr flops
        dict set crossed_flops $load_name 1
      } else {
        incr cells
        dict set crossed_cells $load_name 1
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [concat $path [list $load_name]]]
        }
      }
    }
  }

  if {$loads == 0} {
    violation "$name drives no load"
  }
  puts "sync_proof: $level $name crosses $flops non-scan flops and $cells combinational cells, $ends end pins accepted"
}

set verdict [expr {$violations == 0 ? "PASS" : "FAIL"}]
puts "sync_proof: $level first stages [dict size $first_stages], non-scan flops crossed [dict size $crossed_flops],\
  combinational cells crossed [dict size $crossed_cells], scan flop D pins accepted [dict size [dict get $accepted scan_data]],\
  clock gate enables accepted [dict size [dict get $accepted gate_enable]], epoch port loads $port_loads, violations $violations, $verdict"
exit [expr {$violations == 0 ? 0 : 1}]
