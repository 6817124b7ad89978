# Enable every ray bank in every cycle
s/bank_ce\[bank\] *= read_select_q\[bank\] | write_select\[bank\];/bank_ce[bank]      = 1'b1;/
