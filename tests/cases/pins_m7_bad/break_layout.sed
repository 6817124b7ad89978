# Move one east stream pin off its west twin's offset
/^    - tri_out_data\[5\] + NET/,/+ FIXED/s/+ FIXED ( \([0-9-]*\) [0-9-]* )/+ FIXED ( \1 4000 )/

# Route a wire along the first M7 track, which is reserved
/^NETS [0-9]* ;/a\
    - reserved_track_probe + ROUTED M7 ( 16 1000 ) ( 16 5000 ) ;
