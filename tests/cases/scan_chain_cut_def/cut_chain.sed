# Take the first scan input in the nets section off its chain
0,/^      ( .* SI ) + USE SIGNAL/s/( \([^ ]*\) SI ) + USE SIGNAL/+ USE SIGNAL/
