# Move one east stream pin down its edge, away from its west twin
/^  PIN tri_out_data\[5\]$/,/^  END tri_out_data\[5\]$/s/^\( *RECT *[0-9.]* \)[0-9.]* \([0-9.]* \)[0-9.]* ;/\14.000 \24.032 ;/
