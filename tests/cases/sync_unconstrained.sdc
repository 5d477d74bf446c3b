# the base grade's functional constraints with the ring node synchronizer's second stage cut, which the
# synchronizer report must refuse
source [file join [file dirname [info script]] .. .. constraints ufp_func.sdc]
set_false_path -to [get_pins {u_ring_node.u_sync.q*/D}]
