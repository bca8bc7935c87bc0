# ----------------------------------------------------------------------------
# clock_tree.tcl : clock tree build with a skew limit
# ----------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew $tree_skew -apply_ndr none
