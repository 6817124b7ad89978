rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_64x256.sv
rtl/regfile_128x64.sv
rtl/credit_pacer.sv
rtl/fp_mul.sv
rtl/fp_add.sv
rtl/recip_table.sv
rtl/event_counters.sv
rtl/stream_pipe.sv
rtl/tri_staging.sv
rtl/node_queue.sv
rtl/ray_store.sv
rtl/compactor.sv
rtl/dispatcher.sv
rtl/test_lane.sv
rtl/recip_unit.sv
rtl/hit_update.sv
rtl/retire.sv
rtl/drain.sv
rtl/axi_regs.sv
rtl/kunene_rti.sv
