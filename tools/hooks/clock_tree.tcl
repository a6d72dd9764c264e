# the router's tree builder trades skew for slack unless the skew is bounded
# A release's settings may add the size of the sink clusters and the cells
# that drive them (clock_cluster_size, clock_sink_buffer); releases 1.0 to 2.0
# set neither.
set tree_options {}
if {[info exists clock_cluster_size]} {
  lappend tree_options -sink_clustering_size $clock_cluster_size
}
if {[info exists clock_sink_buffer]} {
  lappend tree_options -sink_clustering_buffer $clock_sink_buffer
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew_bound -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none {*}$tree_options
