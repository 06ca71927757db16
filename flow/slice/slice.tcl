# Slice settings

# Floorplan
# The filter matrix is wire-bound on M1 to M5, so the core is sized for
# 52% utilization. The margin keeps cells clear of the pins.
set core_utilization 0.52

# Size the outline for the cell area at RTL freeze
# The outline was fixed then and the top is built around it, so later RTL
# fills the same core a little more or less.
set outline_cell_area 3473.0
set core_margin 1.08
set tap_distance 25

# Pins
# Pins on a north or south edge are reached on a vertical layer and pins
# on an east or west edge on a horizontal one. M5 is left to the supply.
set pin_layer_vertical M3
set pin_layer_horizontal M4
set pin_corner_keepout 2.0

# Power grid
set grid_tcl [file join [file dirname [info script]] grid.tcl]

# Placement
set place_density 0.60
set static_ports {scan_en test_mode}

# Routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4
