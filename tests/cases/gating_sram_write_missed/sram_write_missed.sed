# Open each SRAM clock gate for reads only, so that every write is missed
s/\.enable *(ce)/.enable      (ce \& ~we)/
