# Give one bench run of the 1,100 MHz grade another seed
s/+test=both_resets +verilator+rand+reset+2 +verilator+seed+7/+test=both_resets +verilator+rand+reset+2 +verilator+seed+8/
