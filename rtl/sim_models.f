// Simulation models of the macros and the clock gate cell
--timescale 1ns/1ps
rtl/models/fakeram7_64x256.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/ICGx1_ASAP7_75t_L.sv
