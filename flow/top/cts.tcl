# Top-level clock tree
source flow/top/setup.tcl
source flow/top/backend.tcl

read_db $out_dir/5_1_scan.odb
source $set_rc_tcl
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal M2-M7 -clock $clock_route_layers
set_dont_use [concat $dont_use_cells $dont_map_cells DFFASRHQN*]

# Time the clocks as they are built
read_sdc constraints/pmu_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slice latency from the prof_clk pin to the slice's registers (ps)
set slice_latency {}
foreach entry $::env(TOP_SLICE_LATENCY) {
  lassign [split $entry =] master latency
  dict set slice_latency $master $latency
  puts "cts: $master adds $latency ps inside"
}

source flow/top/clock_procs.tcl

# Find the clock roots
# Each clock enters through its port buffer and its clock mux. The mux's
# output net is the root of the clock's tree.
proc mux_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      if {[string match AO22* [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
    set next {}
    foreach iterm [input_pins $net] {
      if {[is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no clock mux behind port $port"
}
set prof_root [mux_output prof_clk]
set hclk_root [mux_output hclk]
set mux [[$prof_root getFirstOutput] getInst]

# Keep each clock's port buffer and mux at its pin
foreach port {prof_clk hclk ev_clk0 ev_clk1 ev_clk2 ev_clk3} {
  set bterm [$block findBTerm $port]
  set root [mux_output $port]
  set root_mux [[$root getFirstOutput] getInst]
  set pad [[[$root_mux findITerm A1] getNet] getFirstOutput]
  lassign [pin_centre $bterm] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  if {$port eq "prof_clk" || $port eq "hclk"} {
    # Notch pins: step into the L's inner corner
    set x [expr {min($x, $notch_x - 1.5)}]
    set y [expr {min($y, $notch_y - 1.0)}]
  }
  if {$pad ne "NULL" && [is_buffer [$pad getInst]]} {
    move_to [$pad getInst] $x $y
  }
  move_to $root_mux $x $y
  puts [format "cts: %s port buffer and mux at %.1f %.1f" $port $x $y]
}

# Sort the prof_clk sinks into regions
# A region is a clock gate with the registers and SRAMs below it, a slice,
# or the ungated logic.
set regions {}
set ungated {}
foreach iterm [input_pins $prof_root] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set name [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    regsub {_region$} $name "" name
    regsub {^u_} $name "" name
    dict set regions $name [dict create kind gate gate $inst net [[$inst findITerm GCLK] getNet]]
  } elseif {[is_macro_clock $iterm]} {
    set name [string map {u_ {}} [$inst getName]]
    dict set regions $name [dict create kind slice pin $iterm master $master]
  } else {
    lappend ungated $iterm
  }
}
puts "cts: prof_clk has [dict size $regions] regions and [llength $ungated] ungated sinks"

# Take the SRAM clock pins off the gated nets
# The tree builder would put them on a macro tree of their own, clocked
# well before the registers. They are hung on their region's leaves after
# the tree is built.
set srams {}
dict for {name region} $regions {
  if {[dict get $region kind] ne "gate"} {
    continue
  }
  foreach iterm [input_pins [dict get $region net]] {
    if {[is_macro_clock $iterm]} {
      dict lappend srams $name [list [$iterm getInst] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place each gate at its region's centroid
# The enable register and the cells between it and the gate follow, so
# that the enable path stays short.
dict for {name region} $regions {
  if {[dict get $region kind] ne "gate"} {
    continue
  }
  set gate [dict get $region gate]
  set loads [input_pins [dict get $region net]]
  lassign [centroid [lmap iterm $loads {inst_centre [$iterm getInst]}]] x y
  move_to $gate $x $y
  set offset 0.0
  set driver [[$gate findITerm ENA] getNet]
  set driver [$driver getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set offset [expr {$offset + 1.5}]
    move_to $inst [expr {$x - $offset}] $y
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
  }
  dict set regions $name target [list $x $y]
  puts [format "cts: gate of %s at %.1f %.1f for %d registers" $name $x $y [llength $loads]]
}

# Give distant SRAMs a gate of their own
# Where a region's SRAMs stand farther than sram_gate_distance from its
# registers' centroid, a copy of the region's gate, on the same enable,
# sits among the SRAMs. The copy has its own line from the trunk, so the
# SRAMs are balanced with the registers instead of trailing them by the
# wire between the two. Each SRAM's clock pins (25 fF each) get a leaf
# buffer of their own beside them, to hold their slew.
dict for {name pins} $srams {
  set region [dict get $regions $name]
  set points [lmap pin $pins {pin_centre [[lindex $pin 0] findITerm [lindex $pin 1]]}]
  lassign [centroid $points] x y
  lassign [dict get $region target] gx gy
  if {abs($x - $gx) + abs($y - $gy) <= $sram_gate_distance} {
    continue
  }
  set gate [dict get $region gate]
  set copy [odb::dbInst_create $block [$gate getMaster] [string map {\\ {}} [$gate getName]]_banks]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set gated [odb::dbNet_create $block ${name}_banks_gated]
  [$copy findITerm GCLK] connect $gated
  move_to $copy [expr {$x + 2.0}] $y
  set macros {}
  foreach pin $pins {
    dict lappend macros [lindex $pin 0] [lindex $pin 1]
  }
  set index 0
  dict for {macro terms} $macros {
    set leaf [odb::dbNet_create $block ${name}_banks_clk$index]
    lassign [pin_centre [$macro findITerm [lindex $terms 0]]] px py
    lassign [inst_centre $macro] mx my
    set px [expr {$px + ($px < $mx ? -1.0 : 1.0)}]
    add_buffer $sram_leaf_cell ${name}_banks_leaf$index $px $py $gated $leaf
    foreach term $terms {
      [$macro findITerm $term] connect $leaf
    }
    incr index
  }
  dict set regions ${name}_banks [dict create kind banks gate $copy net $gated target [list [expr {$x + 2.0}] $y]]
  dict unset srams $name
  puts [format "cts: %s SRAMs on their own gate at %.1f %.1f, %d clock pins on %d leaves" $name $x $y [llength $pins] $index]
}
puts "cts: [llength [concat {*}[dict values $srams]]] SRAM clock pins held back for the leaves"

# Branch targets of the slices and the ungated logic
# A slice's branch ends just outside its prof_clk pin, the ungated
# branch at the centroid of its registers.
dict for {name region} $regions {
  if {[dict get $region kind] ne "slice"} {
    continue
  }
  set iterm [dict get $region pin]
  lassign [pin_centre $iterm] x y
  lassign [inst_centre [$iterm getInst]] cx cy
  if {abs($x - $cx) > abs($y - $cy)} {
    set x [expr {$x + ($x > $cx ? 1.5 : -1.5)}]
  } else {
    set y [expr {$y + ($y > $cy ? 1.5 : -1.5)}]
  }
  dict set regions $name target [list $x $y]
}
set x 0.0
set y 0.0
foreach iterm $ungated {
  lassign [inst_centre [$iterm getInst]] cx cy
  set x [expr {$x + $cx}]
  set y [expr {$y + $cy}]
}
dict set regions ungated [dict create kind ungated target [list [expr {$x / [llength $ungated]}] [expr {$y / [llength $ungated]}]]]

# Build the trunk
# A root buffer at the inner corner drives one line of repeaters to each
# region, laid along the L's legs, with at most trunk_step um between
# buffers. Each line ends in the branch's own end buffer, where the delay
# that balances the branches is put in later.
lassign [inst_centre $mux] root_x root_y
set trunk [odb::dbNet_create $block prof_clk_trunk]
foreach iterm [input_pins $prof_root] {
  $iterm disconnect
}
add_buffer $trunk_root_cell prof_clk_root $root_x $root_y $prof_root $trunk
dict for {name region} $regions {
  lassign [dict get $region target] tx ty
  # South-leg targets go down first, west-leg targets across first
  if {$ty < $root_y} {
    set corner_x $root_x
    set corner_y $ty
  } else {
    set corner_x $tx
    set corner_y $root_y
  }
  set length [expr {abs($root_x - $tx) + abs($root_y - $ty)}]
  set hops [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $trunk
  for {set hop 1} {$hop < $hops} {incr hop} {
    set along [expr {$length * $hop / $hops}]
    set first [expr {abs($root_x - $corner_x) + abs($root_y - $corner_y)}]
    if {$along <= $first} {
      set fraction [expr {$first > 0 ? $along / $first : 0}]
      set x [expr {$root_x + ($corner_x - $root_x) * $fraction}]
      set y [expr {$root_y + ($corner_y - $root_y) * $fraction}]
    } else {
      set rest [expr {$length - $first}]
      set fraction [expr {($along - $first) / $rest}]
      set x [expr {$corner_x + ($tx - $corner_x) * $fraction}]
      set y [expr {$corner_y + ($ty - $corner_y) * $fraction}]
    }
    set next [odb::dbNet_create $block prof_clk_${name}_trunk$hop]
    add_buffer $trunk_root_cell prof_clk_${name}_repeater$hop $x $y $net $next
    set net $next
  }
  set branch [odb::dbNet_create $block prof_clk_${name}]
  set end [add_buffer [expr {[dict get $region kind] in {gate banks} ? $branch_end_cell : $trunk_root_cell}] \
    prof_clk_${name}_end $tx $ty $net $branch]
  dict set regions $name end $end
  dict set regions $name branch $branch
  switch [dict get $region kind] {
    gate -
    banks {
      [[dict get $region gate] findITerm CLK] connect $branch
    }
    slice {
      [dict get $region pin] connect $branch
    }
    ungated {
      foreach iterm $ungated {
        $iterm connect $branch
      }
    }
  }
  puts [format "cts: prof_clk line to %s, %.0f um in %d hops" $name $length $hops]
}

# Give hclk an end buffer at its mux
# hclk is padded to prof_clk's latency as well. The two are asynchronous
# in the mode func, but in the mode shift both carry scan_clk, and paths
# between them would otherwise need 300 ps of hold buffers.
lassign [inst_centre [[$hclk_root getFirstOutput] getInst]] x y
set hclk_tree [odb::dbNet_create $block hclk_tree]
set hclk_sinks [input_pins $hclk_root]
foreach iterm $hclk_sinks {
  $iterm disconnect
  $iterm connect $hclk_tree
}
set end [add_buffer $trunk_root_cell hclk_end [expr {$x - 1.5}] $y $hclk_root $hclk_tree]
dict set regions hclk [dict create kind tree end $end branch $hclk_tree]

# Legalize the trunk and the scan port buffers
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(prof_clk_|hclk_end)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the leaf trees
# The tree builder sees only the gated nets, the ungated branch and hclk,
# so that it neither buffers the trunk again nor balances the regions
# against each other.
set leaf_nets {}
dict for {name region} $regions {
  switch [dict get $region kind] {
    gate {
      lappend leaf_nets [[dict get $region net] getName]
    }
    ungated -
    tree {
      lappend leaf_nets [[dict get $region branch] getName]
    }
  }
}
puts "cts: leaf nets $leaf_nets"
# Keep the leaf clusters small
# With the default clusters, 12 of bank group B's flops saw 67 ps of
# clock slew at TT on the routed layout, over the 60 ps that sign-off
# allows.
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_leaf_cells -sink_clustering_enable \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each remaining SRAM clock pin on its region's nearest leaf
dict for {name pins} $srams {
  foreach pin $pins {
    lassign $pin inst mterm
    set iterm [$inst findITerm $mterm]
    lassign [pin_centre $iterm] px py
    set best ""
    set best_distance 1e9
    foreach leaf [tree_leaves [dict get $regions $name net]] {
      lassign [inst_centre $leaf] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf in $name for [$iterm getName /]"
    }
    set net [[$best findITerm Y] getNet]
    $iterm connect $net
    puts [format "cts: %s on %s, %.1f um away" [$iterm getName /] [$net getName] $best_distance]
  }
}
estimate_parasitics -placement

# Split the wide leaves
# The tree builder can leave a leaf buffer far from its registers, or its
# registers spread far wider than its cluster diameter: one of bank group
# B's leaves drove 15 flops over 70 um of the column beside the banks, and
# 11 of them saw 66 ps of clock slew at TT against 60. Where a leaf and its
# registers span more than leaf_span, the registers are halved along the
# longer side until each part spans leaf_span. The leaf moves to the middle
# of the first part, unless it also clocks an SRAM, and every other part
# gets a copy of the leaf on the same input net, so the latency stays that
# of one leaf. A buffer that also drives other buffers is left alone:
# moving one such buffer put 100 ps on its leaves' wire at FF.
proc span {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_by_span {members limit} {
  if {[llength $members] < 2 || [span $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_span [lrange $sorted $half end] $limit]]
}
set copies 0
set moved 0
dict for {name region} $regions {
  switch [dict get $region kind] {
    gate - banks { set net [dict get $region net] }
    ungated - tree { set net [dict get $region branch] }
    default { continue }
  }
  foreach leaf [tree_leaves $net] {
    set members {}
    set macros 0
    set buffers 0
    foreach load [input_pins [[$leaf findITerm Y] getNet]] {
      if {[is_macro_clock $load]} {
        incr macros
      } elseif {[is_buffer [$load getInst]]} {
        incr buffers
      } else {
        lappend members [list $load {*}[pin_centre $load]]
      }
    }
    if {$buffers || ![llength $members] ||
        [span [concat $members [list [list $leaf {*}[inst_centre $leaf]]]]] <= $leaf_span} {
      continue
    }
    set keep [expr {$macros == 0}]
    foreach group [split_by_span $members $leaf_span] {
      set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
      if {$keep} {
        move_to $leaf $x $y
        set keep 0
        incr moved
        continue
      }
      set part [odb::dbNet_create $block ${name}_leaf_part${copies}_clk]
      foreach member $group {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $part
      }
      add_buffer [[$leaf getMaster] getName] ${name}_leaf_part$copies $x $y [[$leaf findITerm A] getNet] $part
      incr copies
    }
    puts [format "cts: %s of %s split" [$leaf getName] $name]
  }
}
if {$copies || $moved} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $moved leaves moved, $copies leaf copies added"

# Split the far branches
# The tree builder can hang leaves on a branch buffer far from them. In
# release 2.0 one histogram buffer drove ten leaves over 89 um (width plus
# height), and one of bank group B's drove six over 128 um, the five leaf
# copies among them. Their farthest registers saw the clock up to 57 ps
# after the rest of the branch and set the skew of prof_clk. Where a buffer
# that drives other buffers spans more than branch_span with them, they are
# halved as the leaves are. The part nearest the buffer stays on it, and
# every other part gets a copy of the buffer on the same input net, at the
# part's centroid. The deepest buffers go first, so that a copy can itself
# be split at the level above.
proc branch_depths {net depth} {
  set depths {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set drives_buffer 0
    foreach load [input_pins $out] {
      if {[is_buffer [$load getInst]]} {
        set drives_buffer 1
      }
    }
    if {$drives_buffer} {
      dict set depths [$inst getName] $depth
    }
    set depths [dict merge $depths [branch_depths $out [expr {$depth + 1}]]]
  }
  return $depths
}
set branch_copies 0
dict for {name region} $regions {
  switch [dict get $region kind] {
    gate - banks { set net [dict get $region net] }
    ungated - tree { set net [dict get $region branch] }
    default { continue }
  }
  set depths [branch_depths $net 0]
  set order [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $depths]]
  foreach {buffer_name depth} $order {
    set buffer [$block findInst $buffer_name]
    set members {}
    foreach load [input_pins [[$buffer findITerm Y] getNet]] {
      if {[is_buffer [$load getInst]]} {
        lappend members [list $load {*}[inst_centre [$load getInst]]]
      }
    }
    lassign [inst_centre $buffer] bx by
    if {[span [concat $members [list [list $buffer $bx $by]]]] <= $branch_span} {
      continue
    }
    set groups [split_by_span $members $branch_span]
    set nearest ""
    set best 1e9
    foreach group $groups {
      foreach member $group {
        set distance [expr {abs([lindex $member 1] - $bx) + abs([lindex $member 2] - $by)}]
        if {$distance < $best} {
          set best $distance
          set nearest $group
        }
      }
    }
    foreach group $groups {
      if {$group eq $nearest} {
        continue
      }
      set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
      set part [odb::dbNet_create $block ${name}_branch_part${branch_copies}_clk]
      foreach member $group {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $part
      }
      add_buffer [[$buffer getMaster] getName] ${name}_branch_part$branch_copies $x $y [[$buffer findITerm A] getNet] $part
      puts [format "cts: %s of %s split, %d buffers on a copy at %.1f %.1f" $buffer_name $name [llength $group] $x $y]
      incr branch_copies
    }
  }
}
if {$branch_copies} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $branch_copies branch copies added"

# Latency of each branch at its registers (ps)
# A slice counts its own latency behind its pin.
proc region_latency {region} {
  upvar slice_latency slice_latency
  switch [dict get $region kind] {
    slice {
      set arrival [expr {[pin_arrival [dict get $region pin]] + [dict get $slice_latency [dict get $region master]]}]
      return [list $arrival $arrival $arrival 1]
    }
    gate -
    banks {
      return [branch_latency [dict get $region net]]
    }
    ungated -
    tree {
      return [branch_latency [dict get $region branch]]
    }
  }
}

# Balance the branches
# The latest branch sets the target. Delay cells go in front of each early
# branch's end buffer, each the longest whose delay, as measured on this
# tree, stays within the shortfall, until no cell fits.
set target 0.0
dict for {name region} $regions {
  set target [expr {max($target, [lindex [region_latency $region] 0])}]
}
puts [format "cts: prof_clk target %.1f ps at the registers" $target]
set measured {}
foreach {delay cell} $delay_steps {
  dict set measured $cell $delay
}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set inserted {}
  dict for {name region} $regions {
    set shortfall [expr {$target - [lindex [region_latency $region] 0]}]
    set best ""
    set best_delay 0.0
    dict for {cell delay} $measured {
      if {$delay <= $shortfall + $balance_margin && $delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      continue
    }
    set end [dict get $regions $name end]
    set input [[$end findITerm A] getNet]
    lassign [inst_centre $end] x y
    set prefix [expr {$name eq "hclk" ? "" : "prof_clk_"}]
    set delayed [odb::dbNet_create $block $prefix${name}_delayed$round]
    [$end findITerm A] disconnect
    [$end findITerm A] connect $delayed
    set cell [add_buffer $best $prefix${name}_delay$round [expr {$x - 1.0}] $y $input $delayed]
    lappend inserted $cell
    puts [format "cts: round %d, %s is %.1f ps early, %s added" $round $name $shortfall $best]
  }
  if {![llength $inserted]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  # Measure the cells just placed
  foreach cell $inserted {
    set delay [expr {[pin_arrival [$cell findITerm Y]] - [pin_arrival [$cell findITerm A]]}]
    set master [[$cell getMaster] getName]
    dict set measured $master [expr {([dict get $measured $master] + $delay) / 2.0}]
  }

  # Step back a branch that now runs late
  # Its new cell is swapped for the next shorter one, or taken out.
  set order [lsort -real -stride 2 -index 1 $measured]
  foreach cell $inserted {
    regexp {^(?:prof_clk_)?(.*)_delay\d+$} [$cell getName] -> name
    set region [dict get $regions $name]
    set late [expr {[lindex [region_latency $region] 0] - $target}]
    if {$late <= $balance_margin} {
      continue
    }
    set master [[$cell getMaster] getName]
    set shorter [lindex $order [expr {[lsearch -exact $order $master] - 2}]]
    if {[lsearch -exact $order $master] >= 2} {
      $cell swapMaster [[ord::get_db] findMaster $shorter]
      puts [format "cts: round %d, %s is %.1f ps late, %s in place of %s" $round $name $late $shorter $master]
    } else {
      set end [dict get $region end]
      set input [[$cell findITerm A] getNet]
      set output [[$cell findITerm Y] getNet]
      [$end findITerm A] disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      [$end findITerm A] connect $input
      puts [format "cts: round %d, %s is %.1f ps late, %s taken out" $round $name $late $master]
    }
  }
  estimate_parasitics -placement
}
dict for {cell delay} $measured {
  puts [format "cts: %s measured at %.1f ps" $cell $delay]
}

# Pad the early registers of each branch
# A register far from the rest of its branch, such as an enable register
# beside its gate, can land on a buffer high in the leaf tree and see the
# clock 50 ps before its branch. Delay cells go in front of its clock pin
# until it is within sink_pad_margin of the branch mean.
set padded 0
dict for {name region} $regions {
  switch [dict get $region kind] {
    gate - banks { set net [dict get $region net] }
    ungated - tree { set net [dict get $region branch] }
    default { continue }
  }
  lassign [branch_latency $net] mean
  foreach iterm [tree_sinks $net] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set shortfall [expr {$mean - [pin_arrival $iterm]}]

    # Give a register on a net of clock buffers a cell of its own
    # It hangs on a long wire between the leaf buffers, and its clock pin
    # saw 124 ps of slew at TT, so it gets the shortest cell even where it
    # is not early.
    set mixed 0
    foreach load [input_pins [$iterm getNet]] {
      if {[is_buffer [$load getInst]]} {
        set mixed 1
      }
    }
    if {$mixed && $shortfall > -$sink_pad_margin && $shortfall <= $sink_pad_margin} {
      set shortfall [expr {$sink_pad_margin + 0.1}]
    }
    while {$shortfall > $sink_pad_margin} {
      set best ""
      set best_delay 0.0
      dict for {cell delay} $measured {
        if {$delay <= $shortfall && $delay > $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
      if {$best eq "" && $mixed} {
        set best [lindex $delay_steps 1]
        set best_delay $shortfall
      }
      if {$best eq ""} {
        break
      }
      set mixed 0
      set source [$iterm getNet]
      set delayed [odb::dbNet_create $block clock_pad${padded}_net]
      $iterm disconnect
      $iterm connect $delayed
      lassign [inst_centre $inst] x y
      add_buffer $best clock_pad$padded [expr {$x - 1.0}] $y $source $delayed
      incr padded
      set shortfall [expr {$shortfall - $best_delay}]
      puts [format "cts: %s of %s padded with %s" [$iterm getName /] $name $best]
    }
  }
}
if {$padded} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $padded delay cells in front of early registers"

# Report each branch
set report [open $out_dir/reports/cts_branches.txt w]
dict for {name region} $regions {
  lassign [region_latency $region] mean earliest latest count
  set line [format "%-16s %-7s mean %6.1f  min %6.1f  max %6.1f ps  sinks %4d" $name [dict get $region kind] $mean $earliest $latest $count]
  if {[dict get $region kind] in {gate banks}} {
    set enable [get_pins [[dict get $region gate] getName]/ENA]
    append line [format "  enable slack %6.1f ps" [get_property $enable slack_max]]
  }
  puts "cts: $line"
  puts $report $line
}
close $report

# Balance scan_clk at each slice's two clock pins
# In the mode shift each slice takes scan_clk on both its clock pins and
# times its crossings between them as one clock, so both pins must see the
# edge together. The prof_clk pin gets it through the trunk, and the
# ev_clk pin straight from its mux by the outer edge, so delay cells go in
# front of each ev_clk mux's scan input. The functional ev_clk path keeps
# its 40 ps.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $out_dir/reports/cts_scan_clock.txt w]
foreach q {0 1 2 3} {
  set slice [$block findInst u_slice$q]
  set ev_mux [[[$slice findITerm ev_clk] getNet] getFirstOutput]
  set ev_mux [$ev_mux getInst]
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set shortfall [expr {[pin_arrival [$slice findITerm prof_clk]] - [pin_arrival [$slice findITerm ev_clk]]}]
    set best ""
    set best_delay 0.0
    dict for {cell delay} $measured {
      # Balance with plain buffers alone
      # The trunk to the prof_clk pin is made of buffers, and an HB delay
      # cell that matched it at SS left the ev_clk pin 63 ps early at FF.
      if {![string match BUF* $cell]} {
        continue
      }
      if {$delay <= $shortfall + $balance_margin && $delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      break
    }
    set input [$ev_mux findITerm B1]
    set source [$input getNet]
    set delayed [odb::dbNet_create $block scan_clk_ev${q}_delayed$round]
    $input disconnect
    $input connect $delayed
    lassign [inst_centre $ev_mux] x y
    add_buffer $best scan_clk_ev${q}_delay$round $x [expr {$y + 1.0}] $source $delayed
    detailed_placement
    estimate_parasitics -placement
  }
  set line [format "slice%d scan_clk at prof_clk pin %.1f ps, at ev_clk pin %.1f ps" $q \
    [pin_arrival [$slice findITerm prof_clk]] [pin_arrival [$slice findITerm ev_clk]]]
  puts "cts: $line"
  puts $report $line
}
close $report

# Legalize and save
detailed_placement
check_placement -verbose
write_db $out_dir/5_2_tree.odb
