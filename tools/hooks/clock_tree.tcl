# the router's tree builder trades skew for slack unless the skew is bounded
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew_bound -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
