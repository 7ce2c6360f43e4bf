# Clock trees of the cts stage
# The tree builder spends skew on data paths unless -max_skew bounds it, and
# sign-off holds the port registers close to the mean arrival.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew
