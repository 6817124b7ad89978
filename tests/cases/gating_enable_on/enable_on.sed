# Hold each lane's clock gate open
s/\.enable *(gate_enable)/.enable      (1'b1)/
