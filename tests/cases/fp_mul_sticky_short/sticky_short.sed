# Sticky bit one place short in the upper half

# Take the sticky bit of the lower half where the product reaches 2^47, so bit 22 is left out
/if (product\[47\]) begin/,/end else begin/s/sticky *= sticky_low23;/sticky          = sticky_low22;/
