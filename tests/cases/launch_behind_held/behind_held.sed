# Launch buffer ready without the held entries

# Register the ready from the free entry alone, as before the mend
s/ready_q        <= ~&entry_valid_next & ~|entry_held_next;/ready_q        <= ~\&entry_valid_next;/
