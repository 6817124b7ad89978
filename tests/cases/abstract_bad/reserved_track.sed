# Put a short M7 obstruction on the first reserved track (x 0.016 um)
/^  OBS$/,/^  END$/{
/^ *LAYER M7 ;$/a\
     RECT 0.000 20.000 0.032 40.000 ;
}
