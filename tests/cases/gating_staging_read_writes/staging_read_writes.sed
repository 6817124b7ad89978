# Turn every staging read into a write
s/bank_we_q <= tri_cap_valid;/bank_we_q <= tri_cap_valid | tri_rd_req;/
