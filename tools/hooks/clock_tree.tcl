# ----------------------------------------------------------------------------
# clock_tree.tcl : clock tree build with skew, slew and span limits
# ----------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew $tree_skew -max_slew $leaf_slew -apply_ndr none \
  -distance_between_buffers $trunk_span
