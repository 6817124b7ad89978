# Move a stream stage register and a port buffer off their strips

# Move tri_out_q[5] 100 um west
# Dropping the leading 1 of an x takes exactly 100 um off it, and every x in
# the east strip lies between 100 and 200 um.
/^ *- u_stream_pipe\.tri_out_q\\\[5\\\]\$_DFF_P_ /s/+ \(PLACED\|FIXED\) ( 1\([0-9]\{5\}\) /+ \1 ( \2 /

# Move the port buffer of tri_in_data[100] 30 um south
# Port buffering names it input345. Its pin is at y 63.504 um, so beside the
# pin its y has five digits led by a 6, and a 3 in place of that 6 takes
# exactly 30 um off.
/^ *- input345 /s/+ \(PLACED\|FIXED\) ( \([0-9]*\) 6\([0-9]\{4\}\) )/+ \1 ( \2 3\3 )/
