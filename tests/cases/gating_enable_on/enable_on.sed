# Hold each lane's clock gate open
s/\.enable *(start || busy != 4'd0)/.enable      (1'b1)/
