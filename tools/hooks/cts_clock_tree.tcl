# Clock trees of the cts stage
# The tree builder spends skew on data paths unless -max_skew bounds it, and
# sign-off holds the port registers close to the mean arrival. With
# -latency_as_skew it builds the negative latency of the SRAM clock pins into
# the tree and then removes it from the SDC.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew -latency_as_skew
