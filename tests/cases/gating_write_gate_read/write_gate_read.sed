# Enable each register file's write gate by the read enable
/u_write_gate/,/);/s/\.enable *(wen)/.enable      (ren)/
