rtl/gmm_pkg.sv
rtl/gmm_bank_pair.sv
rtl/gmm_clock_gate.sv
rtl/gmm_compressor_4to2.sv
rtl/gmm_frame_buffer.sv
rtl/gmm_lane.sv
rtl/gmm_lane_array.sv
rtl/gmm_lane_column.sv
rtl/gmm_loader.sv
rtl/gmm_logadd.sv
rtl/gmm_operand_select.sv
rtl/gmm_passthrough.sv
rtl/gmm_prm_fifo.sv
rtl/gmm_prm_framer.sv
rtl/gmm_prm_parser.sv
rtl/gmm_reset_sync.sv
rtl/gmm_score_buffer.sv
rtl/gmm_sequencer.sv
rtl/gmm_slice.sv
rtl/gmm_sram_256x128.sv
rtl/gmm_sram_256x64.sv
rtl/gmm_sram_64x256.sv
rtl/gmm_sync.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram7_64x256.sv
sim/fakeram_256x128.sv
sim/fakeram_256x64.sv
tb/gmm_slice_tb.sv
tb/gmm_pair_read_check.sv
tb/gmm_score_macro_check.sv
