# Answer OKAY while a counter read still waits for its snapshot
s/^\( *\)snapshot_req <= 1'b1;/&\n\1rresp_q <= RESP_OKAY;/
