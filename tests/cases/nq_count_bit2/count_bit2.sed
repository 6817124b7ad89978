# Node queue lane count with bit 2 of the partial sum held at 0

# Clear bit 2 of the running count as it enters each lane's adder
s/incoming_ones = incoming_ones + 6'(node_cap_data\[i\]);/incoming_ones = (incoming_ones \& 6'b111011) + 6'(node_cap_data[i]);/
