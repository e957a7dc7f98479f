# long wires are buffered while the tree is built, because buffers that the wire repair added after balancing
# put 125 ps of skew between two gated branches in the first full pass
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 50 -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
