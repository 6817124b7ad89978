# Hold every SRAM clock gate open
s/\.enable *(ce)/.enable      (1'b1)/
