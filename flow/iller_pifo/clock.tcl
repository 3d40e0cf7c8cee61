# Top clock tree

set_wire_rc -clock -layer M5

# The slices carry their own trees, so each slice clock pin is a macro sink
# whose insertion delay comes from its timing view. The banks stay on the
# tree: their clock pins face the lanes and sit among the lane registers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
