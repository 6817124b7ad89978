// The kit cell models carry a time unit, so the RTL gets the same default
--timescale 1ns/1ps
// Verilator ignores the timing blocks of the kit cell models
-Wno-SPECIFYIGN
rtl/models/fakeram7_64x256.sv
rtl/models/fakeregfile_128x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
