# Slice back-end settings

# Trunk cells
# The root buffer sits at the clock pin and drives the regional gates and
# the taps of the ungated tiles over M5.
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_tap_cells {INVx4_ASAP7_75t_L INVx4_ASAP7_75t_L}

# Ungated tiles, in um
set clock_tile_size 30
set clock_tile_min_sinks 16

# Leaf trees
set clock_leaf_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_tree_args {-sink_clustering_enable}

# Branch balance, in ps
# Branches of one clock are padded until each mean sink arrival, averaged
# over SS and FF, lies within this margin of the latest.
set clock_balance_margin 8
set clock_delay_limit 8

# Repair after the tree
# The fanout limit holds in the repair sessions alone. It splits the
# load enables of the feed, which placement left on one buffer with over
# 100 loads. The hold margin is in ps.
set repair_max_fanout 32
set hold_margin 10

# Setup margin of every repair, in ps, and the most repair rounds at
# global route. Routing the repaired cells again took about 70 ps from the
# south outline's worst path, so the repairs aim past zero.
set setup_margin 20
set repair_rounds 3

# Global routing
# The placer's quarter of each layer is also held back here.
set route_layer_adjustment 0.25
