# the routed database with the response gate renamed, which the clock tree report must refuse
read_db $::env(FLOW_IN)
[[ord::get_db_block] findInst u_gate_response.u_icg] rename u_spare_icg
write_db $::env(FLOW_OUT)
