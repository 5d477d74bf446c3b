# the routed database with one second stage of the ring node synchronizer renamed, which leaves its first
# stage without a pair
read_db $::env(FLOW_IN)
[[ord::get_db_block] findInst {u_ring_node.u_sync.q\[1\]$_DFF_P_}] rename u_ring_node.u_sync.held_1
write_db $::env(FLOW_OUT)
