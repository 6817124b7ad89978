# Dispatcher step lookahead held at full

# Register 1 in place of the full bit of the slot after the current one
s/full_if_step <= slot_full_next\[current_slot + 6'd1\];/full_if_step <= 1'b1;/
