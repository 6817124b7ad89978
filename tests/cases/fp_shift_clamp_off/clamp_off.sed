# Shift clamp off where b has the larger exponent

# Hold the compare at 0, so a difference above 31 shifts by its low five bits
s/b_minus_a > 8'd31 ?/1'b0 ?/
