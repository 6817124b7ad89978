# Move the launch_valid pin to x 50.016 um on the south edge
/^    - launch_valid + NET/,/+ \(PLACED\|FIXED\) (/s/+ \(PLACED\|FIXED\) ( [0-9-]* \([0-9-]*\) )/+ \1 ( 50016 \2 )/
