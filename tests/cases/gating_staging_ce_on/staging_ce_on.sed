# Enable both staging banks in every cycle out of reset
s/bank_ce_q <= tri_cap_valid | tri_rd_req;/bank_ce_q <= 1'b1;/
