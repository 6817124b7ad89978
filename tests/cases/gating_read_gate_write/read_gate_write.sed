# Enable each register file's read gate by the write enable
/u_read_gate/,/);/s/\.enable *(ren)/.enable      (wen)/
