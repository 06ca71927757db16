# Top-level back-end settings

# Outline of the L, from the floorplan
set outline [open $out_dir/reports/outline.txt]
while {[gets $outline line] >= 0} {
  set outline_values([lindex $line 0]) [lrange $line 1 end]
}
close $outline
lassign $outline_values(die) die_width die_height
lassign $outline_values(notch) notch_x notch_y

# Feed pads
# Each supply has a 16 um pad every 43.2 um in both directions, the VSS
# pads half a pitch from the VDD pads.
set pad_pitch 43.2
set pad_size 16.0
array set pad_offset {VDD 10.8 VSS 32.4}

# M9 straps of its own net under each pad
set pad_straps 3

# Mesh clearance from the notch edge (um)
set mesh_clearance 0.4

# Clock trunk
# Repeaters at most 90 um apart hold the trunk's slew under 40 ps over
# the 180 um run to slice 3, in two hops.
set trunk_root_cell BUFx12f_ASAP7_75t_L
set branch_end_cell BUFx4_ASAP7_75t_L
set trunk_step 90.0
set clock_wire_layer M5

# Clock routing layers
# The trees are built and balanced on M4 to M7. Left free, the global
# router put 132 um of the trunk's root net on M2 and M3 once the grid
# took more of M5, and every branch read about 28 ps later routed.
set clock_route_layers M4-M7

# Leaf trees
# A leaf and its registers may span leaf_span (um, width plus height). On
# the routed second pass every leaf within 40 um read at most 31 ps of clock
# slew at TT, and the two over 60 um read 56 and 66 ps, against 60.
set clock_leaf_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_span 40.0

# A buffer that drives other buffers may span branch_span with them (um,
# width plus height)
set branch_span 60.0

# SRAMs farther than this from their region's gate (um) get a gate of
# their own, with a leaf buffer for each SRAM
set sram_gate_distance 30.0
set sram_leaf_cell BUFx16f_ASAP7_75t_L

# Branch balance at SS (ps)
# The delays are first guesses, measured on the tree as cells go in, for
# a cell behind a trunk repeater. The platform bars the HB cells from
# repair, so they are placed here by name.
set balance_margin 3.0
set sink_pad_margin 20.0
set balance_rounds 12
set delay_steps {30 BUFx2_ASAP7_75t_L 75 HB2xp67_ASAP7_75t_L 95 HB3xp67_ASAP7_75t_L 115 HB4xp67_ASAP7_75t_L}

# Repair after the tree (ps)
set hold_margin 10

# Extra hold margin on the quadrant inputs (ps)
# Flat timing read hold into the slices' capture flops 14 ps worse at FF
# than the top did through the slices' Liberty views.
set quadrant_hold_margin 20

# Global routing
# A quarter of each layer is held back for the detailed router.
set route_layer_adjustment 0.25

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
