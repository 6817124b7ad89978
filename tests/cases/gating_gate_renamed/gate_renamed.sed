# Rename the register file's write gate
s/u_write_gate/u_second_gate/
