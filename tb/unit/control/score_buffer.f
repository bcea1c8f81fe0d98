rtl/gmm_clock_gate.sv
rtl/gmm_reset_sync.sv
rtl/gmm_sram_256x64.sv
rtl/gmm_score_buffer.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram_256x64.sv
tb/unit/control/tb_gmm_score_buffer.sv
