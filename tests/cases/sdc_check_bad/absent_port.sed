# rpt_ready renamed to a port that the block does not have
s/\[get_ports {rpt_ready}\]/[get_ports {rpt_ready_n}]/g
