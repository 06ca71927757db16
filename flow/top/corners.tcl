# Top-level corners and wire models

# Read both corners, with the SRAMs and slices in each
# The kit's fast RVT library lacks a few arcs of the slow one (STA-1111).
suppress_message STA 1111
define_corners slow fast
foreach lib [concat $slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $::env(TOP_SLICE_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_libs FF] $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $::env(TOP_SLICE_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

# Set the wire models and layers
# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
source $set_rc_tcl
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [concat $dont_use_cells $dont_map_cells DFFASRHQN*]

# Repair hold with one delay cell
# The platform bars every *xp* cell, the HB delay cells among them. The
# slices' capture flops see ev_clk about 220 ps after their pin at SS and
# 90 ps at FF, so each quadrant input needs about 245 ps of delay at SS and
# 160 ps at FF. Given every buffer, hold repair strung 11,000 small ones
# and stopped at its limit; five SLVT HB4 cells give both, and their SS/FF
# ratio of 1.7 (about 3 for RVT) leaves the inputs' setup window at SS.
set hold_cell HB4xp67_ASAP7_75t_SL
proc repair_hold {args} {
  global hold_cell dont_use_cells dont_map_cells
  set others {}
  foreach cell [get_lib_cells {*/BUF*_ASAP7_75t_* */HB*_ASAP7_75t_*}] {
    if {[get_name $cell] ne $hold_cell} {
      lappend others $cell
    }
  }
  set_dont_use $others
  unset_dont_use [get_lib_cells */$hold_cell]
  repair_timing -hold {*}$args
  unset_dont_use $others
  set_dont_use [concat $dont_use_cells $dont_map_cells DFFASRHQN*]
}

# Time the gated registers in the mode shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# with test_mode held high every register behind a regional gate is left
# untimed, while sign-off times them. The port is freed after the mode is
# read, and taken out of timing itself. Only scan_clk is defined in this
# mode, so the clock muxes still pass it alone.
proc free_gate_test_enable {mode} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
  }
}

# Widen the quadrant inputs' hold margin in this session
# The earliest change is moved before the edge by the margin, for repair
# alone. The constraints themselves keep it at the edge.
proc widen_quadrant_hold {mode margin} {
  if {$mode eq "func"} {
    foreach q {0 1 2 3} {
      set_input_delay -min -$margin -clock ev_clk$q [get_ports q${q}_* -filter "direction == input"]
    }
  }
}

# Derate the slices' arcs early in this session
# The slices' fast views give about 10 ps more clock-to-output than flat
# timing reads through the slice (slice 0's sample data into histogram
# lane 0: 147.3 ps through the view, 137.7 ps flat), so while hold is
# repaired 0.88 takes the place of the constraints' 0.95 on the slices.
proc widen_slice_output_hold {} {
  set_timing_derate -early -cell_delay 0.88 [get_cells u_slice*]
}
