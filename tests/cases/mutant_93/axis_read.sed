# Axis read port of the test lane

# Add the port after the clock gate enable, the last port
s/^  output logic         gate_enable$/  output logic         gate_enable,\
  output logic [1:0]   axis_read/

# Show axis_y whenever the test of the current frame reads it
# Phases 6 to 8 are the only phases that select by axis_y, and busy[0] is set
# in them exactly when phase 0 of the same frame started a test.
/^  \/\/ Exit record$/i\
  assign axis_read = busy[0] && (phase[6] || phase[7] || phase[8]) ? axis_y : 2'd0;\

